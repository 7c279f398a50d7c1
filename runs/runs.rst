.. ===========================================================================
.. runs.rst
.. Table of implementation runs
.. ===========================================================================

Runs
====

Every run that decided something is listed below, failed ones too, with a
record of its own in this folder. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5 % derates, 10 % on the macros, 20 ps setup and 8 ps hold
uncertainty, and ideal clocks before the clock tree. Hold before the clock
tree is shown for information only. Overflow and DRC counts come with
global and detailed routing, which the partition reached in R10.

The table gives each run's stage, figures and commit.

=====  ========  =========  =======  =========  =========  ========  ========  =====  ===========  ============
Run    Level     Stage      Commit   WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Cells        Utilization
=====  ========  =========  =======  =========  =========  ========  ========  =====  ===========  ============
R01    ctr_part  synthesis  0cd183f  +3 (est.)  0          n/a       n/a       n/a    32,844       n/a
R01    ctr_top   synthesis  0cd183f  +3 (est.)  0          n/a       n/a       n/a    33,875       n/a
R02    ctr_part  placement  0cd183f  0 (+25.0)  0          -19.4     n/a       n/a    36,184       59 %
R03    ctr_top   placement  0cd183f  -153.0     -4,130     -19.8     n/a       n/a    43,148       62 % [1]_
R04    ctr_top   placement  1b9f305  0 (+42.2)  0          -19.8     n/a       n/a    40,062       62 % [1]_
R05    ctr_part  placement  a1214ed  0 (+33.2)  0          -7.0      n/a       n/a    34,178       62 %
R06    ctr_top   placement  a1214ed  -215.3     -8,488     -10.0     n/a       n/a    41,048       62 % [1]_
R07    ctr_top   placement  f5691bb  -132.9     -1,617     -9.9      n/a       n/a    41,078       62 % [1]_
R08    ctr_top   placement  e5a9e69  0 (+57.5)  0          -10.1     n/a       n/a    41,440       62 % [1]_
R09    ctr_top   placement  21c6df9  0 (+57.5)  0          -10.1     n/a       n/a    41,440       62 % [1]_
R10    ctr_part  final      20c91e5  0 (+48.3)  0          +5.5      0         0      34,993       60 %
R11a   ctr_top   placement  20c91e5  -171.3     -3,858     -9.9      n/a       n/a    41,462       60 % [1]_
R11b   ctr_top   placement  a28ac05  0 (+60.1)  0          -10.1     n/a       n/a    41,618       60 % [1]_
R12    ctr_part  final      8b28432  0 (+13.8)  0          +12.8     0         0      36,081       61 %
R13    ctr_top   placement  19d5746  0 (+43.9)  0          +15.0     n/a       n/a    41,717       60 % [1]_
R14    ctr_part  sign-off   8ce798c  0 (+23.9)  0          +12.3     0         1      36,081       61 %
R15g   ctr_top   final      c77d2fe  -79.8      -20,100    -12.9     5         0      60,322       61 % [1]_
R16    ctr_part  final      c22ccf4  0 (+6.4)   0          +10.3     0         0      35,555       61 %
R16    ctr_top   placement  c22ccf4  0 (+55.5)  0          +16.0     n/a       n/a    42,205       61 % [1]_
R17    ctr_part  sign-off   c22ccf4  0 (+21.8)  0          +9.9      0         0      35,555       61 %
R18    ctr_top   final      f212d94  0 (+13.6)  0          +1.6      0         0      45,894       61 % [1]_
R19    ctr_part  final      d703843  0 (+14.5)  0          +12.5     0         0      36,015       61 %
R20    ctr_top   sign-off   f212d94  0 (met)    0          -1.1      0         11     45,894       61 % [1]_
R21    ctr_part  sign-off   d703843  0 (+22.1)  0          +12.3     0         0      36,015       61 %
R22    ctr_top   final      7fa6509  0 (+11.9)  0          +10.1     0         0      53,444       61 % [1]_
R23    ctr_top   sign-off   7fa6509  0 (+31.4)  0          +7.0      0         1      53,444       61 % [1]_
R24    ctr_top   final      5b14f94  0 (+12.2)  0          +9.4      0         0      54,701       61 % [1]_
R24    ctr_top   sign-off   5b14f94  0 (+23.7)  0          +6.1      0         0      54,701       61 % [1]_
R25    ctr_top   mutants    3a0d4dc  n/a        n/a        n/a       n/a       n/a    n/a          n/a
R26    ctr_top   mutants    9d8399c  n/a        n/a        n/a       n/a       n/a    n/a          n/a
R27    both      BIST       880ca3d  n/a        n/a        n/a       n/a       n/a    n/a          n/a
R28    ctr_part  final      1bd4cdf  0 (+4.3)   0          +11.3     0         0      36,127       62 %
R28    ctr_part  sign-off   3a2b47f  0 (+17.0)  0          +11.0     0         0      36,127       62 %
R28    ctr_top   final      3a2b47f  0 (+10.0)  0          +7.4      0         0      56,788       61 % [1]_
R28    ctr_top   sign-off   3a2b47f  0 (+5.0)   0          +10.8     0         99     56,788       61 % [1]_
R29    ctr_part  final      7f60aaa  0 (+8.3)   0          +6.9      0         0      36,167       62 %
R29    ctr_part  sign-off   5be1e7a  0 (+12.4)  0          +6.5      0         0      36,167       62 %
R29    ctr_top   final      5be1e7a  0 (+18.1)  0          +7.1      0         0      56,660       61 % [1]_
R30    ctr_part  sign-off   c56214c  0 (+12.4)  0          +6.5      0         0      36,167       62 %
R30    ctr_top   sign-off   c56214c  0 (+1.9)   0          -4.2      0         2      56,660       61 % [1]_
R31    ctr_part  sign-off   c8604fa  0 (+12.4)  0          +6.5      0         0      36,167       62 %
R31    ctr_top   final      c8604fa  0 (+5.1)   0          +9.1      0         0      65,336       61 % [1]_
R31    ctr_top   sign-off   c8604fa  0 (+9.7)   0          +11.0     0         0      65,336       61 % [1]_
R32    ctr_part  sign-off   86cfa2d  0 (+12.4)  0          +6.5      0         0      36,167       62 %
R32    ctr_top   sign-off   86cfa2d  0 (+9.7)   0          +11.0     0         0      65,336       61 % [1]_
R33    both      bench      79e5667  n/a        n/a        n/a       n/a       n/a    n/a          n/a
R34    both      BIST       6dc0df3  n/a        n/a        n/a       n/a       n/a    n/a          n/a
R35    ctr_part  release    f2dc2ae  0 (+12.4)  0          +6.5      0         0      36,167       62 %
R35    ctr_top   release    f2dc2ae  0 (+9.7)   0          +11.0     0         0      65,336       61 % [1]_
R36    ctr_part  mutants    c21af14  n/a        n/a        n/a       n/a       n/a    n/a          n/a
R37    ctr_top   final      72e435b  0 (+3.6)   0          +9.1      0         0      46,874       60 % [1]_
R37    ctr_top   final      a09cfb2  0 (+20.5)  0          +9.2      0         0      44,037       60 % [1]_
R38    ctr_part  final      c42353b  0 (+14.0)  0          +12.6     0         0      35,991       62 %
R39    ctr_part  final      4d22bd9  0 (+14.8)  0          +9.7      0         0      35,592       62 %
R39    ctr_top   final      cb1292e  0 (+8.1)   0          +9.2      0         0      44,500       60 % [1]_
R39    ctr_part  sign-off   0de8c10  0 (+24.2)  0          +4.9      0         1      35,592       62 %
R39    ctr_top   sign-off   0de8c10  -2.5       -26.0      +9.3      0         5      44,500       60 % [1]_
R40    ctr_top   final      5f854ac  0 (+8.7)   0          +9.2      0         0      44,810       60 % [1]_
R41    ctr_top   final      de0ac10  0 (+18.3)  0          +9.3      0         0      44,415       60 % [1]_
R41    ctr_top   sign-off   e385a35  0 (+8.5)   0          +9.3      0         n/a    44,415       60 % [1]_
R42    ctr_part  final      b4e9837  0 (+13.3)  0          +13.1     0         0      35,514       62 %
R42    ctr_top   final      b4e9837  0 (+16.0)  0          +9.2      0         0      44,539       60 % [1]_
R42    ctr_part  sign-off   b4e9837  0 (+13.3)  0          +12.7     0         1      35,514       62 %
R43    ctr_top   final      5c90952  0 (+16.1)  0          +9.2      0         0      44,445       60 % [1]_
R44    ctr_top   final      5c90952  0 (+26.7)  0          +9.2      0         0      44,445       60 % [1]_
R45    ctr_part  final      b990c3d  0 (+9.6)   0          +13.1     0         0      35,958       62 %
R45    ctr_part  sign-off   b990c3d  0 (+10.1)  0          +12.0     0         0      35,958       62 %
R45    ctr_top   final      b990c3d  0 (+15.4)  0          +9.2      0         0      44,365       60 % [1]_
R46    ctr_part  final      a9f4ef6  0 (+8.6)   0          +13.0     0         0      35,929       62 %
R46    ctr_top   final      a9f4ef6  0 (+19.1)  0          +9.0      0         0      44,523       60 % [1]_
R48    ctr_top   trial      2cb4f36  0 (+15.8)  0          +9.1      0         0      44,541       60 % [1]_
R49    ctr_part  sign-off   7c13ac6  0 (+4.6)   0          +9.6      0         0      35,929       62 %
R49    ctr_top   sign-off   7c13ac6  0 (+13.6)  0          +9.2      0         0      44,523       60 % [1]_
R50    ctr_part  release    9b942a2  0 (+4.6)   0          +9.6      0         0      35,929       62 %
R50    ctr_top   release    9b942a2  0 (+13.6)  0          +9.2      0         0      44,523       60 % [1]_
R51    ctr_part  trial      9b942a2  0 (+8.3)   0          +10.2     0         n/a    35,719       62 %
R52    ctr_part  finish     6453270  0 (+5.2)   0          +10.0     0         0      35,929       62 %
R52    ctr_top   finish     6453270  0 (+10.4)  0          +9.2      0         0      44,523       60 % [1]_
R53    ctr_part  final      9a56542  0 (+11.3)  0          +13.1     0         0      35,667       62 %
R53    ctr_part  sign-off   9a56542  0 (+21.9)  0          +6.7      0         n/a    35,667       62 %
R54    ctr_top   trial      56c8efd  n/a        n/a        n/a       0         n/a    n/a          60 % [1]_
R55    ctr_top   trial      56c8efd  n/a        n/a        n/a       0         n/a    n/a          60 % [1]_
R56    ctr_top   trial      508d7b0  0 (+21.4)  0          +9.2      0         0      49,075       61 % [1]_
R57    ctr_part  final      afa9da3  0 (+20.9)  0          +12.7     0         0      35,724       62 %
R57    ctr_top   final      afa9da3  0 (+38.4)  0          +9.3      0         0      47,774       61 % [1]_
R58    ctr_top   final      d0cf11d  0 (+31.4)  0          +9.4      0         0      45,952       60 % [1]_
R59    ctr_part  sign-off   a707152  0 (+24.3)  0          +12.7     0         1      35,724       62 %
R60    ctr_part  sign-off   a9ca8e8  0 (+14.9)  0          +12.5     0         0      35,682       62 %
R60    ctr_top   final      1fe3585  0 (+24.7)  0          +9.1      0         0      46,519       60 % [1]_
R61    ctr_top   final      12203d2  0 (+31.8)  0          +9.2      0         0      45,939       60 % [1]_
R62    ctr_part  sign-off   6af151e  0 (+14.9)  0          +12.5     0         0      35,682       62 %
R62    ctr_top   sign-off   6af151e  0 (+34.9)  0          +9.2      0         0      45,939       60 % [1]_
R63    ctr_top   bench      5037a2b  n/a        n/a        n/a       n/a       n/a    n/a          n/a
R64    ctr_part  sign-off   805c6a6  0 (+14.9)  0          +12.5     0         0      35,682       62 %
R64    ctr_top   sign-off   805c6a6  0 (+37.4)  0          +9.5      0         0      46,663       60 % [1]_
R65    ctr_part  release    bfc1106  0 (+14.9)  0          +12.5     0         0      35,682       62 %
R65    ctr_top   release    bfc1106  0 (+37.4)  0          +9.5      0         0      46,663       60 % [1]_
=====  ========  =========  =======  =========  =========  ========  ========  =====  ===========  ============

.. [1] The top's figure counts the partitions as placed blocks; the share of
   the area outside the partitions taken by the top's own cells is about
   10 %.

Where the worst slack is positive, WNS reads 0 and the worst slack follows
in parentheses. Cell counts are standard cells without taps and end caps;
the synthesis counts include buffers.
