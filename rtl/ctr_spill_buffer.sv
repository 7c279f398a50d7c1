// ============================================================================
// ctr_spill_buffer.sv
// Circular FIFO protected by credits
// ============================================================================

module ctr_spill_buffer #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // The sender holds one credit per place, so a push never finds the
  // buffer full and no full flag is kept.
  logic [WIDTH-1:0]       entry [DEPTH];
  logic [DEPTH-1:0]       write_place;
  logic [DEPTH-1:0]       read_place;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;

  // --------------------------------------------------------------------------
  // One-hot pointers and occupancy
  // --------------------------------------------------------------------------
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_place <= DEPTH'(1);
      read_place  <= DEPTH'(1);
      count       <= '0;
      head_valid  <= 1'b0;
    end
    else begin
      if (push) begin
        write_place <= {write_place[DEPTH-2:0], write_place[DEPTH-1]};
      end
      if (pop) begin
        read_place <= {read_place[DEPTH-2:0], read_place[DEPTH-1]};
      end
      count      <= count_next;
      head_valid <= count_next != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int place = 0; place < DEPTH; place++) begin
      if (push && write_place[place]) begin
        entry[place] <= push_data;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int place = 0; place < DEPTH; place++) begin
      head_data = head_data | (entry[place] & {WIDTH{read_place[place]}});
    end
  end

endmodule
