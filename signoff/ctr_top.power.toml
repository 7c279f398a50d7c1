# ----------------------------------------------------------------------------
# ctr_top.power.toml
# Bump feed points of the top, generated
# ----------------------------------------------------------------------------

# Written by flow/grid_top.tcl with the top's floorplan, whose copy in
# signoff/ is compared with it by make check-power-sources.

[power]
sources.VDD = [
    ["M9", 27.280, 13.600],
    ["M9", 27.280, 21.600],
    ["M9", 27.280, 29.600],
    ["M9", 16.480, 13.600],
    ["M9", 16.480, 21.600],
    ["M9", 16.480, 29.600],
    ["M9", 70.480, 13.600],
    ["M9", 70.480, 21.600],
    ["M9", 70.480, 29.600],
    ["M9", 59.680, 13.600],
    ["M9", 59.680, 21.600],
    ["M9", 59.680, 29.600],
    ["M9", 113.680, 13.600],
    ["M9", 113.680, 21.600],
    ["M9", 113.680, 29.600],
    ["M9", 102.880, 13.600],
    ["M9", 102.880, 21.600],
    ["M9", 102.880, 29.600],
    ["M9", 156.880, 13.600],
    ["M9", 156.880, 21.600],
    ["M9", 156.880, 29.600],
    ["M9", 146.080, 13.600],
    ["M9", 146.080, 21.600],
    ["M9", 146.080, 29.600],
    ["M9", 200.080, 13.600],
    ["M9", 200.080, 21.600],
    ["M9", 200.080, 29.600],
    ["M9", 189.280, 13.600],
    ["M9", 189.280, 21.600],
    ["M9", 189.280, 29.600],
    ["M9", 243.280, 13.600],
    ["M9", 243.280, 21.600],
    ["M9", 243.280, 29.600],
    ["M9", 232.480, 13.600],
    ["M9", 232.480, 21.600],
    ["M9", 232.480, 29.600],
    ["M9", 286.480, 13.600],
    ["M9", 286.480, 21.600],
    ["M9", 286.480, 29.600],
    ["M9", 275.680, 13.600],
    ["M9", 275.680, 21.600],
    ["M9", 275.680, 29.600],
    ["M9", 329.680, 13.600],
    ["M9", 329.680, 21.600],
    ["M9", 329.680, 29.600],
    ["M9", 318.880, 13.600],
    ["M9", 318.880, 21.600],
    ["M9", 318.880, 29.600],
    ["M9", 372.880, 13.600],
    ["M9", 372.880, 21.600],
    ["M9", 372.880, 29.600],
    ["M9", 362.080, 13.600],
    ["M9", 362.080, 21.600],
    ["M9", 362.080, 29.600],
    ["M9", 416.080, 13.600],
    ["M9", 416.080, 21.600],
    ["M9", 416.080, 29.600],
    ["M9", 405.280, 13.600],
    ["M9", 405.280, 21.600],
    ["M9", 405.280, 29.600],
    ["M9", 459.280, 13.600],
    ["M9", 459.280, 21.600],
    ["M9", 459.280, 29.600],
    ["M9", 448.480, 13.600],
    ["M9", 448.480, 21.600],
    ["M9", 448.480, 29.600],
    ["M9", 502.480, 13.600],
    ["M9", 502.480, 21.600],
    ["M9", 502.480, 29.600],
    ["M9", 491.680, 13.600],
    ["M9", 491.680, 21.600],
    ["M9", 491.680, 29.600],
    ["M9", 545.680, 13.600],
    ["M9", 545.680, 21.600],
    ["M9", 545.680, 29.600],
    ["M9", 534.880, 13.600],
    ["M9", 534.880, 21.600],
    ["M9", 534.880, 29.600],
    ["M9", 588.880, 13.600],
    ["M9", 588.880, 21.600],
    ["M9", 588.880, 29.600],
    ["M9", 578.080, 13.600],
    ["M9", 578.080, 21.600],
    ["M9", 578.080, 29.600],
    ["M9", 632.080, 13.600],
    ["M9", 632.080, 21.600],
    ["M9", 632.080, 29.600],
    ["M9", 621.280, 13.600],
    ["M9", 621.280, 21.600],
    ["M9", 621.280, 29.600],
    ["M9", 675.280, 13.600],
    ["M9", 675.280, 21.600],
    ["M9", 675.280, 29.600],
    ["M9", 664.480, 13.600],
    ["M9", 664.480, 21.600],
    ["M9", 664.480, 29.600],
    ["M9", 718.480, 13.600],
    ["M9", 718.480, 21.600],
    ["M9", 718.480, 29.600],
    ["M9", 707.680, 13.600],
    ["M9", 707.680, 21.600],
    ["M9", 707.680, 29.600],
    ["M9", 27.280, 56.800],
    ["M9", 27.280, 64.800],
    ["M9", 27.280, 72.800],
    ["M9", 16.480, 56.800],
    ["M9", 16.480, 64.800],
    ["M9", 16.480, 72.800],
    ["M9", 70.480, 56.800],
    ["M9", 70.480, 64.800],
    ["M9", 70.480, 72.800],
    ["M9", 59.680, 56.800],
    ["M9", 59.680, 64.800],
    ["M9", 59.680, 72.800],
    ["M9", 113.680, 56.800],
    ["M9", 113.680, 64.800],
    ["M9", 113.680, 72.800],
    ["M9", 102.880, 56.800],
    ["M9", 102.880, 64.800],
    ["M9", 102.880, 72.800],
    ["M9", 156.880, 56.800],
    ["M9", 156.880, 64.800],
    ["M9", 156.880, 72.800],
    ["M9", 146.080, 56.800],
    ["M9", 146.080, 64.800],
    ["M9", 146.080, 72.800],
    ["M9", 200.080, 56.800],
    ["M9", 200.080, 64.800],
    ["M9", 200.080, 72.800],
    ["M9", 189.280, 56.800],
    ["M9", 189.280, 64.800],
    ["M9", 189.280, 72.800],
    ["M9", 243.280, 56.800],
    ["M9", 243.280, 64.800],
    ["M9", 243.280, 72.800],
    ["M9", 232.480, 56.800],
    ["M9", 232.480, 64.800],
    ["M9", 232.480, 72.800],
    ["M9", 286.480, 56.800],
    ["M9", 286.480, 64.800],
    ["M9", 286.480, 72.800],
    ["M9", 275.680, 56.800],
    ["M9", 275.680, 64.800],
    ["M9", 275.680, 72.800],
    ["M9", 329.680, 56.800],
    ["M9", 329.680, 64.800],
    ["M9", 329.680, 72.800],
    ["M9", 318.880, 56.800],
    ["M9", 318.880, 64.800],
    ["M9", 318.880, 72.800],
    ["M9", 372.880, 56.800],
    ["M9", 372.880, 64.800],
    ["M9", 372.880, 72.800],
    ["M9", 362.080, 56.800],
    ["M9", 362.080, 64.800],
    ["M9", 362.080, 72.800],
    ["M9", 416.080, 56.800],
    ["M9", 416.080, 64.800],
    ["M9", 416.080, 72.800],
    ["M9", 405.280, 56.800],
    ["M9", 405.280, 64.800],
    ["M9", 405.280, 72.800],
    ["M9", 459.280, 56.800],
    ["M9", 459.280, 64.800],
    ["M9", 459.280, 72.800],
    ["M9", 448.480, 56.800],
    ["M9", 448.480, 64.800],
    ["M9", 448.480, 72.800],
    ["M9", 502.480, 56.800],
    ["M9", 502.480, 64.800],
    ["M9", 502.480, 72.800],
    ["M9", 491.680, 56.800],
    ["M9", 491.680, 64.800],
    ["M9", 491.680, 72.800],
    ["M9", 545.680, 56.800],
    ["M9", 545.680, 64.800],
    ["M9", 545.680, 72.800],
    ["M9", 534.880, 56.800],
    ["M9", 534.880, 64.800],
    ["M9", 534.880, 72.800],
    ["M9", 588.880, 56.800],
    ["M9", 588.880, 64.800],
    ["M9", 588.880, 72.800],
    ["M9", 578.080, 56.800],
    ["M9", 578.080, 64.800],
    ["M9", 578.080, 72.800],
    ["M9", 632.080, 56.800],
    ["M9", 632.080, 64.800],
    ["M9", 632.080, 72.800],
    ["M9", 621.280, 56.800],
    ["M9", 621.280, 64.800],
    ["M9", 621.280, 72.800],
    ["M9", 675.280, 56.800],
    ["M9", 675.280, 64.800],
    ["M9", 675.280, 72.800],
    ["M9", 664.480, 56.800],
    ["M9", 664.480, 64.800],
    ["M9", 664.480, 72.800],
    ["M9", 718.480, 56.800],
    ["M9", 718.480, 64.800],
    ["M9", 718.480, 72.800],
    ["M9", 707.680, 56.800],
    ["M9", 707.680, 64.800],
    ["M9", 707.680, 72.800],
    ["M9", 27.280, 100.000],
    ["M9", 27.280, 108.000],
    ["M9", 27.280, 116.000],
    ["M9", 16.480, 100.000],
    ["M9", 16.480, 108.000],
    ["M9", 16.480, 116.000],
    ["M9", 70.480, 100.000],
    ["M9", 70.480, 108.000],
    ["M9", 70.480, 116.000],
    ["M9", 59.680, 100.000],
    ["M9", 59.680, 108.000],
    ["M9", 59.680, 116.000],
    ["M9", 113.680, 100.000],
    ["M9", 113.680, 108.000],
    ["M9", 113.680, 116.000],
    ["M9", 102.880, 100.000],
    ["M9", 102.880, 108.000],
    ["M9", 102.880, 116.000],
    ["M9", 156.880, 100.000],
    ["M9", 156.880, 108.000],
    ["M9", 156.880, 116.000],
    ["M9", 146.080, 100.000],
    ["M9", 146.080, 108.000],
    ["M9", 146.080, 116.000],
    ["M9", 200.080, 100.000],
    ["M9", 200.080, 108.000],
    ["M9", 200.080, 116.000],
    ["M9", 189.280, 100.000],
    ["M9", 189.280, 108.000],
    ["M9", 189.280, 116.000],
    ["M9", 243.280, 100.000],
    ["M9", 243.280, 108.000],
    ["M9", 243.280, 116.000],
    ["M9", 232.480, 100.000],
    ["M9", 232.480, 108.000],
    ["M9", 232.480, 116.000],
    ["M9", 286.480, 100.000],
    ["M9", 286.480, 108.000],
    ["M9", 286.480, 116.000],
    ["M9", 275.680, 100.000],
    ["M9", 275.680, 108.000],
    ["M9", 275.680, 116.000],
    ["M9", 329.680, 100.000],
    ["M9", 329.680, 108.000],
    ["M9", 329.680, 116.000],
    ["M9", 318.880, 100.000],
    ["M9", 318.880, 108.000],
    ["M9", 318.880, 116.000],
    ["M9", 372.880, 100.000],
    ["M9", 372.880, 108.000],
    ["M9", 372.880, 116.000],
    ["M9", 362.080, 100.000],
    ["M9", 362.080, 108.000],
    ["M9", 362.080, 116.000],
    ["M9", 416.080, 100.000],
    ["M9", 416.080, 108.000],
    ["M9", 416.080, 116.000],
    ["M9", 405.280, 100.000],
    ["M9", 405.280, 108.000],
    ["M9", 405.280, 116.000],
    ["M9", 459.280, 100.000],
    ["M9", 459.280, 108.000],
    ["M9", 459.280, 116.000],
    ["M9", 448.480, 100.000],
    ["M9", 448.480, 108.000],
    ["M9", 448.480, 116.000],
    ["M9", 502.480, 100.000],
    ["M9", 502.480, 108.000],
    ["M9", 502.480, 116.000],
    ["M9", 491.680, 100.000],
    ["M9", 491.680, 108.000],
    ["M9", 491.680, 116.000],
    ["M9", 545.680, 100.000],
    ["M9", 545.680, 108.000],
    ["M9", 545.680, 116.000],
    ["M9", 534.880, 100.000],
    ["M9", 534.880, 108.000],
    ["M9", 534.880, 116.000],
    ["M9", 588.880, 100.000],
    ["M9", 588.880, 108.000],
    ["M9", 588.880, 116.000],
    ["M9", 578.080, 100.000],
    ["M9", 578.080, 108.000],
    ["M9", 578.080, 116.000],
    ["M9", 632.080, 100.000],
    ["M9", 632.080, 108.000],
    ["M9", 632.080, 116.000],
    ["M9", 621.280, 100.000],
    ["M9", 621.280, 108.000],
    ["M9", 621.280, 116.000],
    ["M9", 675.280, 100.000],
    ["M9", 675.280, 108.000],
    ["M9", 675.280, 116.000],
    ["M9", 664.480, 100.000],
    ["M9", 664.480, 108.000],
    ["M9", 664.480, 116.000],
    ["M9", 718.480, 100.000],
    ["M9", 718.480, 108.000],
    ["M9", 718.480, 116.000],
    ["M9", 707.680, 100.000],
    ["M9", 707.680, 108.000],
    ["M9", 707.680, 116.000],
    ["M9", 27.280, 143.200],
    ["M9", 27.280, 151.200],
    ["M9", 27.280, 159.200],
    ["M9", 16.480, 143.200],
    ["M9", 16.480, 151.200],
    ["M9", 16.480, 159.200],
    ["M9", 70.480, 143.200],
    ["M9", 70.480, 151.200],
    ["M9", 70.480, 159.200],
    ["M9", 59.680, 143.200],
    ["M9", 59.680, 151.200],
    ["M9", 59.680, 159.200],
    ["M9", 113.680, 143.200],
    ["M9", 113.680, 151.200],
    ["M9", 113.680, 159.200],
    ["M9", 102.880, 143.200],
    ["M9", 102.880, 151.200],
    ["M9", 102.880, 159.200],
    ["M9", 156.880, 143.200],
    ["M9", 156.880, 151.200],
    ["M9", 156.880, 159.200],
    ["M9", 146.080, 143.200],
    ["M9", 146.080, 151.200],
    ["M9", 146.080, 159.200],
    ["M9", 200.080, 143.200],
    ["M9", 200.080, 151.200],
    ["M9", 200.080, 159.200],
    ["M9", 189.280, 143.200],
    ["M9", 189.280, 151.200],
    ["M9", 189.280, 159.200],
    ["M9", 243.280, 143.200],
    ["M9", 243.280, 151.200],
    ["M9", 243.280, 159.200],
    ["M9", 232.480, 143.200],
    ["M9", 232.480, 151.200],
    ["M9", 232.480, 159.200],
    ["M9", 286.480, 143.200],
    ["M9", 286.480, 151.200],
    ["M9", 286.480, 159.200],
    ["M9", 275.680, 143.200],
    ["M9", 275.680, 151.200],
    ["M9", 275.680, 159.200],
    ["M9", 329.680, 143.200],
    ["M9", 329.680, 151.200],
    ["M9", 329.680, 159.200],
    ["M9", 318.880, 143.200],
    ["M9", 318.880, 151.200],
    ["M9", 318.880, 159.200],
    ["M9", 372.880, 143.200],
    ["M9", 372.880, 151.200],
    ["M9", 372.880, 159.200],
    ["M9", 362.080, 143.200],
    ["M9", 362.080, 151.200],
    ["M9", 362.080, 159.200],
    ["M9", 416.080, 143.200],
    ["M9", 416.080, 151.200],
    ["M9", 416.080, 159.200],
    ["M9", 405.280, 143.200],
    ["M9", 405.280, 151.200],
    ["M9", 405.280, 159.200],
    ["M9", 459.280, 143.200],
    ["M9", 459.280, 151.200],
    ["M9", 459.280, 159.200],
    ["M9", 448.480, 143.200],
    ["M9", 448.480, 151.200],
    ["M9", 448.480, 159.200],
    ["M9", 502.480, 143.200],
    ["M9", 502.480, 151.200],
    ["M9", 502.480, 159.200],
    ["M9", 491.680, 143.200],
    ["M9", 491.680, 151.200],
    ["M9", 491.680, 159.200],
    ["M9", 545.680, 143.200],
    ["M9", 545.680, 151.200],
    ["M9", 545.680, 159.200],
    ["M9", 534.880, 143.200],
    ["M9", 534.880, 151.200],
    ["M9", 534.880, 159.200],
    ["M9", 588.880, 143.200],
    ["M9", 588.880, 151.200],
    ["M9", 588.880, 159.200],
    ["M9", 578.080, 143.200],
    ["M9", 578.080, 151.200],
    ["M9", 578.080, 159.200],
    ["M9", 632.080, 143.200],
    ["M9", 632.080, 151.200],
    ["M9", 632.080, 159.200],
    ["M9", 621.280, 143.200],
    ["M9", 621.280, 151.200],
    ["M9", 621.280, 159.200],
    ["M9", 675.280, 143.200],
    ["M9", 675.280, 151.200],
    ["M9", 675.280, 159.200],
    ["M9", 664.480, 143.200],
    ["M9", 664.480, 151.200],
    ["M9", 664.480, 159.200],
    ["M9", 718.480, 143.200],
    ["M9", 718.480, 151.200],
    ["M9", 718.480, 159.200],
    ["M9", 707.680, 143.200],
    ["M9", 707.680, 151.200],
    ["M9", 707.680, 159.200],
    ["M9", 27.280, 186.400],
    ["M9", 27.280, 194.400],
    ["M9", 27.280, 202.400],
    ["M9", 16.480, 186.400],
    ["M9", 16.480, 194.400],
    ["M9", 16.480, 202.400],
    ["M9", 70.480, 186.400],
    ["M9", 70.480, 194.400],
    ["M9", 70.480, 202.400],
    ["M9", 59.680, 186.400],
    ["M9", 59.680, 194.400],
    ["M9", 59.680, 202.400],
    ["M9", 113.680, 186.400],
    ["M9", 113.680, 194.400],
    ["M9", 113.680, 202.400],
    ["M9", 102.880, 186.400],
    ["M9", 102.880, 194.400],
    ["M9", 102.880, 202.400],
    ["M9", 156.880, 186.400],
    ["M9", 156.880, 194.400],
    ["M9", 156.880, 202.400],
    ["M9", 146.080, 186.400],
    ["M9", 146.080, 194.400],
    ["M9", 146.080, 202.400],
    ["M9", 200.080, 186.400],
    ["M9", 200.080, 194.400],
    ["M9", 200.080, 202.400],
    ["M9", 189.280, 186.400],
    ["M9", 189.280, 194.400],
    ["M9", 189.280, 202.400],
    ["M9", 243.280, 186.400],
    ["M9", 243.280, 194.400],
    ["M9", 243.280, 202.400],
    ["M9", 232.480, 186.400],
    ["M9", 232.480, 194.400],
    ["M9", 232.480, 202.400],
    ["M9", 286.480, 186.400],
    ["M9", 286.480, 194.400],
    ["M9", 286.480, 202.400],
    ["M9", 275.680, 186.400],
    ["M9", 275.680, 194.400],
    ["M9", 275.680, 202.400],
    ["M9", 329.680, 186.400],
    ["M9", 329.680, 194.400],
    ["M9", 329.680, 202.400],
    ["M9", 318.880, 186.400],
    ["M9", 318.880, 194.400],
    ["M9", 318.880, 202.400],
    ["M9", 372.880, 186.400],
    ["M9", 372.880, 194.400],
    ["M9", 372.880, 202.400],
    ["M9", 362.080, 186.400],
    ["M9", 362.080, 194.400],
    ["M9", 362.080, 202.400],
    ["M9", 416.080, 186.400],
    ["M9", 416.080, 194.400],
    ["M9", 416.080, 202.400],
    ["M9", 405.280, 186.400],
    ["M9", 405.280, 194.400],
    ["M9", 405.280, 202.400],
    ["M9", 459.280, 186.400],
    ["M9", 459.280, 194.400],
    ["M9", 459.280, 202.400],
    ["M9", 448.480, 186.400],
    ["M9", 448.480, 194.400],
    ["M9", 448.480, 202.400],
    ["M9", 502.480, 186.400],
    ["M9", 502.480, 194.400],
    ["M9", 502.480, 202.400],
    ["M9", 491.680, 186.400],
    ["M9", 491.680, 194.400],
    ["M9", 491.680, 202.400],
    ["M9", 545.680, 186.400],
    ["M9", 545.680, 194.400],
    ["M9", 545.680, 202.400],
    ["M9", 534.880, 186.400],
    ["M9", 534.880, 194.400],
    ["M9", 534.880, 202.400],
    ["M9", 588.880, 186.400],
    ["M9", 588.880, 194.400],
    ["M9", 588.880, 202.400],
    ["M9", 578.080, 186.400],
    ["M9", 578.080, 194.400],
    ["M9", 578.080, 202.400],
    ["M9", 632.080, 186.400],
    ["M9", 632.080, 194.400],
    ["M9", 632.080, 202.400],
    ["M9", 621.280, 186.400],
    ["M9", 621.280, 194.400],
    ["M9", 621.280, 202.400],
    ["M9", 675.280, 186.400],
    ["M9", 675.280, 194.400],
    ["M9", 675.280, 202.400],
    ["M9", 664.480, 186.400],
    ["M9", 664.480, 194.400],
    ["M9", 664.480, 202.400],
    ["M9", 718.480, 186.400],
    ["M9", 718.480, 194.400],
    ["M9", 718.480, 202.400],
    ["M9", 707.680, 186.400],
    ["M9", 707.680, 194.400],
    ["M9", 707.680, 202.400],
    ["M9", 27.280, 229.600],
    ["M9", 27.280, 237.600],
    ["M9", 27.280, 245.600],
    ["M9", 16.480, 229.600],
    ["M9", 16.480, 237.600],
    ["M9", 16.480, 245.600],
    ["M9", 70.480, 229.600],
    ["M9", 70.480, 237.600],
    ["M9", 70.480, 245.600],
    ["M9", 59.680, 229.600],
    ["M9", 59.680, 237.600],
    ["M9", 59.680, 245.600],
    ["M9", 113.680, 229.600],
    ["M9", 113.680, 237.600],
    ["M9", 113.680, 245.600],
    ["M9", 102.880, 229.600],
    ["M9", 102.880, 237.600],
    ["M9", 102.880, 245.600],
    ["M9", 156.880, 229.600],
    ["M9", 156.880, 237.600],
    ["M9", 156.880, 245.600],
    ["M9", 146.080, 229.600],
    ["M9", 146.080, 237.600],
    ["M9", 146.080, 245.600],
    ["M9", 200.080, 229.600],
    ["M9", 200.080, 237.600],
    ["M9", 200.080, 245.600],
    ["M9", 189.280, 229.600],
    ["M9", 189.280, 237.600],
    ["M9", 189.280, 245.600],
    ["M9", 243.280, 229.600],
    ["M9", 243.280, 237.600],
    ["M9", 243.280, 245.600],
    ["M9", 232.480, 229.600],
    ["M9", 232.480, 237.600],
    ["M9", 232.480, 245.600],
    ["M9", 286.480, 229.600],
    ["M9", 286.480, 237.600],
    ["M9", 286.480, 245.600],
    ["M9", 275.680, 229.600],
    ["M9", 275.680, 237.600],
    ["M9", 275.680, 245.600],
    ["M9", 329.680, 229.600],
    ["M9", 329.680, 237.600],
    ["M9", 329.680, 245.600],
    ["M9", 318.880, 229.600],
    ["M9", 318.880, 237.600],
    ["M9", 318.880, 245.600],
    ["M9", 372.880, 229.600],
    ["M9", 372.880, 237.600],
    ["M9", 372.880, 245.600],
    ["M9", 362.080, 229.600],
    ["M9", 362.080, 237.600],
    ["M9", 362.080, 245.600],
    ["M9", 27.280, 272.800],
    ["M9", 27.280, 280.800],
    ["M9", 27.280, 288.800],
    ["M9", 16.480, 272.800],
    ["M9", 16.480, 280.800],
    ["M9", 16.480, 288.800],
    ["M9", 70.480, 272.800],
    ["M9", 70.480, 280.800],
    ["M9", 70.480, 288.800],
    ["M9", 59.680, 272.800],
    ["M9", 59.680, 280.800],
    ["M9", 59.680, 288.800],
    ["M9", 113.680, 272.800],
    ["M9", 113.680, 280.800],
    ["M9", 113.680, 288.800],
    ["M9", 102.880, 272.800],
    ["M9", 102.880, 280.800],
    ["M9", 102.880, 288.800],
    ["M9", 156.880, 272.800],
    ["M9", 156.880, 280.800],
    ["M9", 156.880, 288.800],
    ["M9", 146.080, 272.800],
    ["M9", 146.080, 280.800],
    ["M9", 146.080, 288.800],
    ["M9", 200.080, 272.800],
    ["M9", 200.080, 280.800],
    ["M9", 200.080, 288.800],
    ["M9", 189.280, 272.800],
    ["M9", 189.280, 280.800],
    ["M9", 189.280, 288.800],
    ["M9", 243.280, 272.800],
    ["M9", 243.280, 280.800],
    ["M9", 243.280, 288.800],
    ["M9", 232.480, 272.800],
    ["M9", 232.480, 280.800],
    ["M9", 232.480, 288.800],
    ["M9", 286.480, 272.800],
    ["M9", 286.480, 280.800],
    ["M9", 286.480, 288.800],
    ["M9", 275.680, 272.800],
    ["M9", 275.680, 280.800],
    ["M9", 275.680, 288.800],
    ["M9", 329.680, 272.800],
    ["M9", 329.680, 280.800],
    ["M9", 329.680, 288.800],
    ["M9", 318.880, 272.800],
    ["M9", 318.880, 280.800],
    ["M9", 318.880, 288.800],
    ["M9", 372.880, 272.800],
    ["M9", 372.880, 280.800],
    ["M9", 372.880, 288.800],
    ["M9", 362.080, 272.800],
    ["M9", 362.080, 280.800],
    ["M9", 362.080, 288.800],
    ["M9", 27.280, 316.000],
    ["M9", 27.280, 324.000],
    ["M9", 27.280, 332.000],
    ["M9", 16.480, 316.000],
    ["M9", 16.480, 324.000],
    ["M9", 16.480, 332.000],
    ["M9", 70.480, 316.000],
    ["M9", 70.480, 324.000],
    ["M9", 70.480, 332.000],
    ["M9", 59.680, 316.000],
    ["M9", 59.680, 324.000],
    ["M9", 59.680, 332.000],
    ["M9", 113.680, 316.000],
    ["M9", 113.680, 324.000],
    ["M9", 113.680, 332.000],
    ["M9", 102.880, 316.000],
    ["M9", 102.880, 324.000],
    ["M9", 102.880, 332.000],
    ["M9", 156.880, 316.000],
    ["M9", 156.880, 324.000],
    ["M9", 156.880, 332.000],
    ["M9", 146.080, 316.000],
    ["M9", 146.080, 324.000],
    ["M9", 146.080, 332.000],
    ["M9", 200.080, 316.000],
    ["M9", 200.080, 324.000],
    ["M9", 200.080, 332.000],
    ["M9", 189.280, 316.000],
    ["M9", 189.280, 324.000],
    ["M9", 189.280, 332.000],
    ["M9", 243.280, 316.000],
    ["M9", 243.280, 324.000],
    ["M9", 243.280, 332.000],
    ["M9", 232.480, 316.000],
    ["M9", 232.480, 324.000],
    ["M9", 232.480, 332.000],
    ["M9", 286.480, 316.000],
    ["M9", 286.480, 324.000],
    ["M9", 286.480, 332.000],
    ["M9", 275.680, 316.000],
    ["M9", 275.680, 324.000],
    ["M9", 275.680, 332.000],
    ["M9", 329.680, 316.000],
    ["M9", 329.680, 324.000],
    ["M9", 329.680, 332.000],
    ["M9", 318.880, 316.000],
    ["M9", 318.880, 324.000],
    ["M9", 318.880, 332.000],
    ["M9", 372.880, 316.000],
    ["M9", 372.880, 324.000],
    ["M9", 372.880, 332.000],
    ["M9", 362.080, 316.000],
    ["M9", 362.080, 324.000],
    ["M9", 362.080, 332.000]
]
sources.VSS = [
    ["M9", 46.280, 13.600],
    ["M9", 46.280, 21.600],
    ["M9", 46.280, 29.600],
    ["M9", 35.480, 13.600],
    ["M9", 35.480, 21.600],
    ["M9", 35.480, 29.600],
    ["M9", 89.480, 13.600],
    ["M9", 89.480, 21.600],
    ["M9", 89.480, 29.600],
    ["M9", 78.680, 13.600],
    ["M9", 78.680, 21.600],
    ["M9", 78.680, 29.600],
    ["M9", 132.680, 13.600],
    ["M9", 132.680, 21.600],
    ["M9", 132.680, 29.600],
    ["M9", 121.880, 13.600],
    ["M9", 121.880, 21.600],
    ["M9", 121.880, 29.600],
    ["M9", 175.880, 13.600],
    ["M9", 175.880, 21.600],
    ["M9", 175.880, 29.600],
    ["M9", 165.080, 13.600],
    ["M9", 165.080, 21.600],
    ["M9", 165.080, 29.600],
    ["M9", 219.080, 13.600],
    ["M9", 219.080, 21.600],
    ["M9", 219.080, 29.600],
    ["M9", 208.280, 13.600],
    ["M9", 208.280, 21.600],
    ["M9", 208.280, 29.600],
    ["M9", 262.280, 13.600],
    ["M9", 262.280, 21.600],
    ["M9", 262.280, 29.600],
    ["M9", 251.480, 13.600],
    ["M9", 251.480, 21.600],
    ["M9", 251.480, 29.600],
    ["M9", 305.480, 13.600],
    ["M9", 305.480, 21.600],
    ["M9", 305.480, 29.600],
    ["M9", 294.680, 13.600],
    ["M9", 294.680, 21.600],
    ["M9", 294.680, 29.600],
    ["M9", 348.680, 13.600],
    ["M9", 348.680, 21.600],
    ["M9", 348.680, 29.600],
    ["M9", 337.880, 13.600],
    ["M9", 337.880, 21.600],
    ["M9", 337.880, 29.600],
    ["M9", 391.880, 13.600],
    ["M9", 391.880, 21.600],
    ["M9", 391.880, 29.600],
    ["M9", 381.080, 13.600],
    ["M9", 381.080, 21.600],
    ["M9", 381.080, 29.600],
    ["M9", 435.080, 13.600],
    ["M9", 435.080, 21.600],
    ["M9", 435.080, 29.600],
    ["M9", 424.280, 13.600],
    ["M9", 424.280, 21.600],
    ["M9", 424.280, 29.600],
    ["M9", 478.280, 13.600],
    ["M9", 478.280, 21.600],
    ["M9", 478.280, 29.600],
    ["M9", 467.480, 13.600],
    ["M9", 467.480, 21.600],
    ["M9", 467.480, 29.600],
    ["M9", 521.480, 13.600],
    ["M9", 521.480, 21.600],
    ["M9", 521.480, 29.600],
    ["M9", 510.680, 13.600],
    ["M9", 510.680, 21.600],
    ["M9", 510.680, 29.600],
    ["M9", 564.680, 13.600],
    ["M9", 564.680, 21.600],
    ["M9", 564.680, 29.600],
    ["M9", 553.880, 13.600],
    ["M9", 553.880, 21.600],
    ["M9", 553.880, 29.600],
    ["M9", 607.880, 13.600],
    ["M9", 607.880, 21.600],
    ["M9", 607.880, 29.600],
    ["M9", 597.080, 13.600],
    ["M9", 597.080, 21.600],
    ["M9", 597.080, 29.600],
    ["M9", 651.080, 13.600],
    ["M9", 651.080, 21.600],
    ["M9", 651.080, 29.600],
    ["M9", 640.280, 13.600],
    ["M9", 640.280, 21.600],
    ["M9", 640.280, 29.600],
    ["M9", 694.280, 13.600],
    ["M9", 694.280, 21.600],
    ["M9", 694.280, 29.600],
    ["M9", 683.480, 13.600],
    ["M9", 683.480, 21.600],
    ["M9", 683.480, 29.600],
    ["M9", 46.280, 56.800],
    ["M9", 46.280, 64.800],
    ["M9", 46.280, 72.800],
    ["M9", 35.480, 56.800],
    ["M9", 35.480, 64.800],
    ["M9", 35.480, 72.800],
    ["M9", 89.480, 56.800],
    ["M9", 89.480, 64.800],
    ["M9", 89.480, 72.800],
    ["M9", 78.680, 56.800],
    ["M9", 78.680, 64.800],
    ["M9", 78.680, 72.800],
    ["M9", 132.680, 56.800],
    ["M9", 132.680, 64.800],
    ["M9", 132.680, 72.800],
    ["M9", 121.880, 56.800],
    ["M9", 121.880, 64.800],
    ["M9", 121.880, 72.800],
    ["M9", 175.880, 56.800],
    ["M9", 175.880, 64.800],
    ["M9", 175.880, 72.800],
    ["M9", 165.080, 56.800],
    ["M9", 165.080, 64.800],
    ["M9", 165.080, 72.800],
    ["M9", 219.080, 56.800],
    ["M9", 219.080, 64.800],
    ["M9", 219.080, 72.800],
    ["M9", 208.280, 56.800],
    ["M9", 208.280, 64.800],
    ["M9", 208.280, 72.800],
    ["M9", 262.280, 56.800],
    ["M9", 262.280, 64.800],
    ["M9", 262.280, 72.800],
    ["M9", 251.480, 56.800],
    ["M9", 251.480, 64.800],
    ["M9", 251.480, 72.800],
    ["M9", 305.480, 56.800],
    ["M9", 305.480, 64.800],
    ["M9", 305.480, 72.800],
    ["M9", 294.680, 56.800],
    ["M9", 294.680, 64.800],
    ["M9", 294.680, 72.800],
    ["M9", 348.680, 56.800],
    ["M9", 348.680, 64.800],
    ["M9", 348.680, 72.800],
    ["M9", 337.880, 56.800],
    ["M9", 337.880, 64.800],
    ["M9", 337.880, 72.800],
    ["M9", 391.880, 56.800],
    ["M9", 391.880, 64.800],
    ["M9", 391.880, 72.800],
    ["M9", 381.080, 56.800],
    ["M9", 381.080, 64.800],
    ["M9", 381.080, 72.800],
    ["M9", 435.080, 56.800],
    ["M9", 435.080, 64.800],
    ["M9", 435.080, 72.800],
    ["M9", 424.280, 56.800],
    ["M9", 424.280, 64.800],
    ["M9", 424.280, 72.800],
    ["M9", 478.280, 56.800],
    ["M9", 478.280, 64.800],
    ["M9", 478.280, 72.800],
    ["M9", 467.480, 56.800],
    ["M9", 467.480, 64.800],
    ["M9", 467.480, 72.800],
    ["M9", 521.480, 56.800],
    ["M9", 521.480, 64.800],
    ["M9", 521.480, 72.800],
    ["M9", 510.680, 56.800],
    ["M9", 510.680, 64.800],
    ["M9", 510.680, 72.800],
    ["M9", 564.680, 56.800],
    ["M9", 564.680, 64.800],
    ["M9", 564.680, 72.800],
    ["M9", 553.880, 56.800],
    ["M9", 553.880, 64.800],
    ["M9", 553.880, 72.800],
    ["M9", 607.880, 56.800],
    ["M9", 607.880, 64.800],
    ["M9", 607.880, 72.800],
    ["M9", 597.080, 56.800],
    ["M9", 597.080, 64.800],
    ["M9", 597.080, 72.800],
    ["M9", 651.080, 56.800],
    ["M9", 651.080, 64.800],
    ["M9", 651.080, 72.800],
    ["M9", 640.280, 56.800],
    ["M9", 640.280, 64.800],
    ["M9", 640.280, 72.800],
    ["M9", 694.280, 56.800],
    ["M9", 694.280, 64.800],
    ["M9", 694.280, 72.800],
    ["M9", 683.480, 56.800],
    ["M9", 683.480, 64.800],
    ["M9", 683.480, 72.800],
    ["M9", 46.280, 100.000],
    ["M9", 46.280, 108.000],
    ["M9", 46.280, 116.000],
    ["M9", 35.480, 100.000],
    ["M9", 35.480, 108.000],
    ["M9", 35.480, 116.000],
    ["M9", 89.480, 100.000],
    ["M9", 89.480, 108.000],
    ["M9", 89.480, 116.000],
    ["M9", 78.680, 100.000],
    ["M9", 78.680, 108.000],
    ["M9", 78.680, 116.000],
    ["M9", 132.680, 100.000],
    ["M9", 132.680, 108.000],
    ["M9", 132.680, 116.000],
    ["M9", 121.880, 100.000],
    ["M9", 121.880, 108.000],
    ["M9", 121.880, 116.000],
    ["M9", 175.880, 100.000],
    ["M9", 175.880, 108.000],
    ["M9", 175.880, 116.000],
    ["M9", 165.080, 100.000],
    ["M9", 165.080, 108.000],
    ["M9", 165.080, 116.000],
    ["M9", 219.080, 100.000],
    ["M9", 219.080, 108.000],
    ["M9", 219.080, 116.000],
    ["M9", 208.280, 100.000],
    ["M9", 208.280, 108.000],
    ["M9", 208.280, 116.000],
    ["M9", 262.280, 100.000],
    ["M9", 262.280, 108.000],
    ["M9", 262.280, 116.000],
    ["M9", 251.480, 100.000],
    ["M9", 251.480, 108.000],
    ["M9", 251.480, 116.000],
    ["M9", 305.480, 100.000],
    ["M9", 305.480, 108.000],
    ["M9", 305.480, 116.000],
    ["M9", 294.680, 100.000],
    ["M9", 294.680, 108.000],
    ["M9", 294.680, 116.000],
    ["M9", 348.680, 100.000],
    ["M9", 348.680, 108.000],
    ["M9", 348.680, 116.000],
    ["M9", 337.880, 100.000],
    ["M9", 337.880, 108.000],
    ["M9", 337.880, 116.000],
    ["M9", 391.880, 100.000],
    ["M9", 391.880, 108.000],
    ["M9", 391.880, 116.000],
    ["M9", 381.080, 100.000],
    ["M9", 381.080, 108.000],
    ["M9", 381.080, 116.000],
    ["M9", 435.080, 100.000],
    ["M9", 435.080, 108.000],
    ["M9", 435.080, 116.000],
    ["M9", 424.280, 100.000],
    ["M9", 424.280, 108.000],
    ["M9", 424.280, 116.000],
    ["M9", 478.280, 100.000],
    ["M9", 478.280, 108.000],
    ["M9", 478.280, 116.000],
    ["M9", 467.480, 100.000],
    ["M9", 467.480, 108.000],
    ["M9", 467.480, 116.000],
    ["M9", 521.480, 100.000],
    ["M9", 521.480, 108.000],
    ["M9", 521.480, 116.000],
    ["M9", 510.680, 100.000],
    ["M9", 510.680, 108.000],
    ["M9", 510.680, 116.000],
    ["M9", 564.680, 100.000],
    ["M9", 564.680, 108.000],
    ["M9", 564.680, 116.000],
    ["M9", 553.880, 100.000],
    ["M9", 553.880, 108.000],
    ["M9", 553.880, 116.000],
    ["M9", 607.880, 100.000],
    ["M9", 607.880, 108.000],
    ["M9", 607.880, 116.000],
    ["M9", 597.080, 100.000],
    ["M9", 597.080, 108.000],
    ["M9", 597.080, 116.000],
    ["M9", 651.080, 100.000],
    ["M9", 651.080, 108.000],
    ["M9", 651.080, 116.000],
    ["M9", 640.280, 100.000],
    ["M9", 640.280, 108.000],
    ["M9", 640.280, 116.000],
    ["M9", 694.280, 100.000],
    ["M9", 694.280, 108.000],
    ["M9", 694.280, 116.000],
    ["M9", 683.480, 100.000],
    ["M9", 683.480, 108.000],
    ["M9", 683.480, 116.000],
    ["M9", 46.280, 143.200],
    ["M9", 46.280, 151.200],
    ["M9", 46.280, 159.200],
    ["M9", 35.480, 143.200],
    ["M9", 35.480, 151.200],
    ["M9", 35.480, 159.200],
    ["M9", 89.480, 143.200],
    ["M9", 89.480, 151.200],
    ["M9", 89.480, 159.200],
    ["M9", 78.680, 143.200],
    ["M9", 78.680, 151.200],
    ["M9", 78.680, 159.200],
    ["M9", 132.680, 143.200],
    ["M9", 132.680, 151.200],
    ["M9", 132.680, 159.200],
    ["M9", 121.880, 143.200],
    ["M9", 121.880, 151.200],
    ["M9", 121.880, 159.200],
    ["M9", 175.880, 143.200],
    ["M9", 175.880, 151.200],
    ["M9", 175.880, 159.200],
    ["M9", 165.080, 143.200],
    ["M9", 165.080, 151.200],
    ["M9", 165.080, 159.200],
    ["M9", 219.080, 143.200],
    ["M9", 219.080, 151.200],
    ["M9", 219.080, 159.200],
    ["M9", 208.280, 143.200],
    ["M9", 208.280, 151.200],
    ["M9", 208.280, 159.200],
    ["M9", 262.280, 143.200],
    ["M9", 262.280, 151.200],
    ["M9", 262.280, 159.200],
    ["M9", 251.480, 143.200],
    ["M9", 251.480, 151.200],
    ["M9", 251.480, 159.200],
    ["M9", 305.480, 143.200],
    ["M9", 305.480, 151.200],
    ["M9", 305.480, 159.200],
    ["M9", 294.680, 143.200],
    ["M9", 294.680, 151.200],
    ["M9", 294.680, 159.200],
    ["M9", 348.680, 143.200],
    ["M9", 348.680, 151.200],
    ["M9", 348.680, 159.200],
    ["M9", 337.880, 143.200],
    ["M9", 337.880, 151.200],
    ["M9", 337.880, 159.200],
    ["M9", 391.880, 143.200],
    ["M9", 391.880, 151.200],
    ["M9", 391.880, 159.200],
    ["M9", 381.080, 143.200],
    ["M9", 381.080, 151.200],
    ["M9", 381.080, 159.200],
    ["M9", 435.080, 143.200],
    ["M9", 435.080, 151.200],
    ["M9", 435.080, 159.200],
    ["M9", 424.280, 143.200],
    ["M9", 424.280, 151.200],
    ["M9", 424.280, 159.200],
    ["M9", 478.280, 143.200],
    ["M9", 478.280, 151.200],
    ["M9", 478.280, 159.200],
    ["M9", 467.480, 143.200],
    ["M9", 467.480, 151.200],
    ["M9", 467.480, 159.200],
    ["M9", 521.480, 143.200],
    ["M9", 521.480, 151.200],
    ["M9", 521.480, 159.200],
    ["M9", 510.680, 143.200],
    ["M9", 510.680, 151.200],
    ["M9", 510.680, 159.200],
    ["M9", 564.680, 143.200],
    ["M9", 564.680, 151.200],
    ["M9", 564.680, 159.200],
    ["M9", 553.880, 143.200],
    ["M9", 553.880, 151.200],
    ["M9", 553.880, 159.200],
    ["M9", 607.880, 143.200],
    ["M9", 607.880, 151.200],
    ["M9", 607.880, 159.200],
    ["M9", 597.080, 143.200],
    ["M9", 597.080, 151.200],
    ["M9", 597.080, 159.200],
    ["M9", 651.080, 143.200],
    ["M9", 651.080, 151.200],
    ["M9", 651.080, 159.200],
    ["M9", 640.280, 143.200],
    ["M9", 640.280, 151.200],
    ["M9", 640.280, 159.200],
    ["M9", 694.280, 143.200],
    ["M9", 694.280, 151.200],
    ["M9", 694.280, 159.200],
    ["M9", 683.480, 143.200],
    ["M9", 683.480, 151.200],
    ["M9", 683.480, 159.200],
    ["M9", 46.280, 186.400],
    ["M9", 46.280, 194.400],
    ["M9", 46.280, 202.400],
    ["M9", 35.480, 186.400],
    ["M9", 35.480, 194.400],
    ["M9", 35.480, 202.400],
    ["M9", 89.480, 186.400],
    ["M9", 89.480, 194.400],
    ["M9", 89.480, 202.400],
    ["M9", 78.680, 186.400],
    ["M9", 78.680, 194.400],
    ["M9", 78.680, 202.400],
    ["M9", 132.680, 186.400],
    ["M9", 132.680, 194.400],
    ["M9", 132.680, 202.400],
    ["M9", 121.880, 186.400],
    ["M9", 121.880, 194.400],
    ["M9", 121.880, 202.400],
    ["M9", 175.880, 186.400],
    ["M9", 175.880, 194.400],
    ["M9", 175.880, 202.400],
    ["M9", 165.080, 186.400],
    ["M9", 165.080, 194.400],
    ["M9", 165.080, 202.400],
    ["M9", 219.080, 186.400],
    ["M9", 219.080, 194.400],
    ["M9", 219.080, 202.400],
    ["M9", 208.280, 186.400],
    ["M9", 208.280, 194.400],
    ["M9", 208.280, 202.400],
    ["M9", 262.280, 186.400],
    ["M9", 262.280, 194.400],
    ["M9", 262.280, 202.400],
    ["M9", 251.480, 186.400],
    ["M9", 251.480, 194.400],
    ["M9", 251.480, 202.400],
    ["M9", 305.480, 186.400],
    ["M9", 305.480, 194.400],
    ["M9", 305.480, 202.400],
    ["M9", 294.680, 186.400],
    ["M9", 294.680, 194.400],
    ["M9", 294.680, 202.400],
    ["M9", 348.680, 186.400],
    ["M9", 348.680, 194.400],
    ["M9", 348.680, 202.400],
    ["M9", 337.880, 186.400],
    ["M9", 337.880, 194.400],
    ["M9", 337.880, 202.400],
    ["M9", 391.880, 186.400],
    ["M9", 391.880, 194.400],
    ["M9", 391.880, 202.400],
    ["M9", 381.080, 186.400],
    ["M9", 381.080, 194.400],
    ["M9", 381.080, 202.400],
    ["M9", 435.080, 186.400],
    ["M9", 435.080, 194.400],
    ["M9", 435.080, 202.400],
    ["M9", 424.280, 186.400],
    ["M9", 424.280, 194.400],
    ["M9", 424.280, 202.400],
    ["M9", 478.280, 186.400],
    ["M9", 478.280, 194.400],
    ["M9", 478.280, 202.400],
    ["M9", 467.480, 186.400],
    ["M9", 467.480, 194.400],
    ["M9", 467.480, 202.400],
    ["M9", 521.480, 186.400],
    ["M9", 521.480, 194.400],
    ["M9", 521.480, 202.400],
    ["M9", 510.680, 186.400],
    ["M9", 510.680, 194.400],
    ["M9", 510.680, 202.400],
    ["M9", 564.680, 186.400],
    ["M9", 564.680, 194.400],
    ["M9", 564.680, 202.400],
    ["M9", 553.880, 186.400],
    ["M9", 553.880, 194.400],
    ["M9", 553.880, 202.400],
    ["M9", 607.880, 186.400],
    ["M9", 607.880, 194.400],
    ["M9", 607.880, 202.400],
    ["M9", 597.080, 186.400],
    ["M9", 597.080, 194.400],
    ["M9", 597.080, 202.400],
    ["M9", 651.080, 186.400],
    ["M9", 651.080, 194.400],
    ["M9", 651.080, 202.400],
    ["M9", 640.280, 186.400],
    ["M9", 640.280, 194.400],
    ["M9", 640.280, 202.400],
    ["M9", 694.280, 186.400],
    ["M9", 694.280, 194.400],
    ["M9", 694.280, 202.400],
    ["M9", 683.480, 186.400],
    ["M9", 683.480, 194.400],
    ["M9", 683.480, 202.400],
    ["M9", 46.280, 229.600],
    ["M9", 46.280, 237.600],
    ["M9", 46.280, 245.600],
    ["M9", 35.480, 229.600],
    ["M9", 35.480, 237.600],
    ["M9", 35.480, 245.600],
    ["M9", 89.480, 229.600],
    ["M9", 89.480, 237.600],
    ["M9", 89.480, 245.600],
    ["M9", 78.680, 229.600],
    ["M9", 78.680, 237.600],
    ["M9", 78.680, 245.600],
    ["M9", 132.680, 229.600],
    ["M9", 132.680, 237.600],
    ["M9", 132.680, 245.600],
    ["M9", 121.880, 229.600],
    ["M9", 121.880, 237.600],
    ["M9", 121.880, 245.600],
    ["M9", 175.880, 229.600],
    ["M9", 175.880, 237.600],
    ["M9", 175.880, 245.600],
    ["M9", 165.080, 229.600],
    ["M9", 165.080, 237.600],
    ["M9", 165.080, 245.600],
    ["M9", 219.080, 229.600],
    ["M9", 219.080, 237.600],
    ["M9", 219.080, 245.600],
    ["M9", 208.280, 229.600],
    ["M9", 208.280, 237.600],
    ["M9", 208.280, 245.600],
    ["M9", 262.280, 229.600],
    ["M9", 262.280, 237.600],
    ["M9", 262.280, 245.600],
    ["M9", 251.480, 229.600],
    ["M9", 251.480, 237.600],
    ["M9", 251.480, 245.600],
    ["M9", 305.480, 229.600],
    ["M9", 305.480, 237.600],
    ["M9", 305.480, 245.600],
    ["M9", 294.680, 229.600],
    ["M9", 294.680, 237.600],
    ["M9", 294.680, 245.600],
    ["M9", 348.680, 229.600],
    ["M9", 348.680, 237.600],
    ["M9", 348.680, 245.600],
    ["M9", 337.880, 229.600],
    ["M9", 337.880, 237.600],
    ["M9", 337.880, 245.600],
    ["M9", 391.880, 229.600],
    ["M9", 391.880, 237.600],
    ["M9", 391.880, 245.600],
    ["M9", 381.080, 229.600],
    ["M9", 381.080, 237.600],
    ["M9", 381.080, 245.600],
    ["M9", 46.280, 272.800],
    ["M9", 46.280, 280.800],
    ["M9", 46.280, 288.800],
    ["M9", 35.480, 272.800],
    ["M9", 35.480, 280.800],
    ["M9", 35.480, 288.800],
    ["M9", 89.480, 272.800],
    ["M9", 89.480, 280.800],
    ["M9", 89.480, 288.800],
    ["M9", 78.680, 272.800],
    ["M9", 78.680, 280.800],
    ["M9", 78.680, 288.800],
    ["M9", 132.680, 272.800],
    ["M9", 132.680, 280.800],
    ["M9", 132.680, 288.800],
    ["M9", 121.880, 272.800],
    ["M9", 121.880, 280.800],
    ["M9", 121.880, 288.800],
    ["M9", 175.880, 272.800],
    ["M9", 175.880, 280.800],
    ["M9", 175.880, 288.800],
    ["M9", 165.080, 272.800],
    ["M9", 165.080, 280.800],
    ["M9", 165.080, 288.800],
    ["M9", 219.080, 272.800],
    ["M9", 219.080, 280.800],
    ["M9", 219.080, 288.800],
    ["M9", 208.280, 272.800],
    ["M9", 208.280, 280.800],
    ["M9", 208.280, 288.800],
    ["M9", 262.280, 272.800],
    ["M9", 262.280, 280.800],
    ["M9", 262.280, 288.800],
    ["M9", 251.480, 272.800],
    ["M9", 251.480, 280.800],
    ["M9", 251.480, 288.800],
    ["M9", 305.480, 272.800],
    ["M9", 305.480, 280.800],
    ["M9", 305.480, 288.800],
    ["M9", 294.680, 272.800],
    ["M9", 294.680, 280.800],
    ["M9", 294.680, 288.800],
    ["M9", 348.680, 272.800],
    ["M9", 348.680, 280.800],
    ["M9", 348.680, 288.800],
    ["M9", 337.880, 272.800],
    ["M9", 337.880, 280.800],
    ["M9", 337.880, 288.800],
    ["M9", 391.880, 272.800],
    ["M9", 391.880, 280.800],
    ["M9", 391.880, 288.800],
    ["M9", 381.080, 272.800],
    ["M9", 381.080, 280.800],
    ["M9", 381.080, 288.800],
    ["M9", 46.280, 316.000],
    ["M9", 46.280, 324.000],
    ["M9", 46.280, 332.000],
    ["M9", 35.480, 316.000],
    ["M9", 35.480, 324.000],
    ["M9", 35.480, 332.000],
    ["M9", 89.480, 316.000],
    ["M9", 89.480, 324.000],
    ["M9", 89.480, 332.000],
    ["M9", 78.680, 316.000],
    ["M9", 78.680, 324.000],
    ["M9", 78.680, 332.000],
    ["M9", 132.680, 316.000],
    ["M9", 132.680, 324.000],
    ["M9", 132.680, 332.000],
    ["M9", 121.880, 316.000],
    ["M9", 121.880, 324.000],
    ["M9", 121.880, 332.000],
    ["M9", 175.880, 316.000],
    ["M9", 175.880, 324.000],
    ["M9", 175.880, 332.000],
    ["M9", 165.080, 316.000],
    ["M9", 165.080, 324.000],
    ["M9", 165.080, 332.000],
    ["M9", 219.080, 316.000],
    ["M9", 219.080, 324.000],
    ["M9", 219.080, 332.000],
    ["M9", 208.280, 316.000],
    ["M9", 208.280, 324.000],
    ["M9", 208.280, 332.000],
    ["M9", 262.280, 316.000],
    ["M9", 262.280, 324.000],
    ["M9", 262.280, 332.000],
    ["M9", 251.480, 316.000],
    ["M9", 251.480, 324.000],
    ["M9", 251.480, 332.000],
    ["M9", 305.480, 316.000],
    ["M9", 305.480, 324.000],
    ["M9", 305.480, 332.000],
    ["M9", 294.680, 316.000],
    ["M9", 294.680, 324.000],
    ["M9", 294.680, 332.000],
    ["M9", 348.680, 316.000],
    ["M9", 348.680, 324.000],
    ["M9", 348.680, 332.000],
    ["M9", 337.880, 316.000],
    ["M9", 337.880, 324.000],
    ["M9", 337.880, 332.000],
    ["M9", 391.880, 316.000],
    ["M9", 391.880, 324.000],
    ["M9", 391.880, 332.000],
    ["M9", 381.080, 316.000],
    ["M9", 381.080, 324.000],
    ["M9", 381.080, 332.000]
]
