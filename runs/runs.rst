===============
Aoraki-AWB runs
===============

Every run that decided something is listed below, with its record. Slack is
in ps and area is the die's in um2. Timing is at SS (0.63 V, 100 C) with the
functional SDC, 5% derates, 10% on the SRAMs and 27 ps setup uncertainty,
and hold is at FF. Placement figures use ideal clocks, and figures from
routing on use extracted parasitics. Figures through the SRAMs rest on
their typical view and are estimates.

======================  =========  =======  ==========  ========  ========  ======  ========  ===  ======  =====================
Run                     Level      Commit   Stage       WNS       TNS       Hold    Overflow  DRC  Area    Record
======================  =========  =======  ==========  ========  ========  ======  ========  ===  ======  =====================
place, no ABC period    awb_stats  (work)   placement   +7.5      0         +11.2   n/a       n/a  6,688   awb_stats_place.rst
place                   awb_stats  3f2cf93  placement   +18.0     0         +11.2   n/a       n/a  6,688   awb_stats_place.rst
place, density 0.50     awb_top    (work)   placement   -230.2    -4,275    n/a     n/a       n/a  75,960  awb_top_place.rst
place, density 0.70     awb_top    3f2cf93  placement   -0.1      -0.2      -6.2    n/a       n/a  75,960  awb_top_place.rst
place, chains stitched  awb_stats  5175d8c  placement   +22.1     0         -3.5    n/a       n/a  6,688   scan_stitch_place.rst
route, first            awb_stats  (work)   final       -5.65     -11.7     n/a     0         0    6,688   awb_stats_route.rst
route                   awb_stats  5175d8c  final       +4.7      0         +0.3    0         0    6,688   awb_stats_route.rst
sign-off, first         awb_stats  5175d8c  sign-off    +3.8      0         +1.4    0         0    6,688   awb_stats_signoff.rst
sign-off, PASS          awb_stats  e636868  sign-off    +2.0      0         +6.5    0         0    6,688   awb_stats_signoff.rst
IR estimate             awb_top    5175d8c  placement   n/a       n/a       n/a     n/a       n/a  75,960  ir_estimate.rst
tree, first             awb_top    (work)   clock tree  -660      n/a       n/a     n/a       n/a  75,960  awb_top_cts.rst
place, chains stitched  awb_top    5175d8c  placement   -48.6     -622.9    -1.5    n/a       n/a  75,960  awb_top_place.rst
place, register stages  awb_top    8efd29f  global pl.  n/a       n/a       n/a     n/a       n/a  75,960  awb_top_place.rst
sign-off, PASS          awb_stats  ae7ba3f  sign-off    +4.5      0         +10.4   0         0    6,688   signoff.csv
flat timing, alone      awb_stats  ae7ba3f  sign-off    +4.5      0         +10.4   n/a       n/a  6,688   flat_timing.rst
trial trees             awb_top    5175d8c  clock tree  -277      n/a       n/a     n/a       n/a  75,962  awb_top_cts.rst
place, channel rows     awb_top    ae7ba3f  placement   0.0       0.0       -12.1   n/a       n/a  75,962  awb_top_cts.rst
tree, channel rows      awb_top    ae7ba3f  global rt.  -47.5     -675.5    -63.9   15,232    n/a  75,962  awb_top_cts.rst
place, no channel rows  awb_top    (work)   placement   -864.1    -5,285    n/a     n/a       n/a  75,962  awb_top_cts.rst
place, channel ends     awb_top    8c6899b  placement   -191.2    -1,115    n/a     n/a       n/a  75,962  awb_top_cts.rst
tree, channel ends      awb_top    8c6899b  global rt.  -312.1    -22616    +1.5    3,274     n/a  75,962  awb_top_cts.rst
place, gain box SW      awb_top    (work)   placement   0.0       0.0       -10.1   n/a       n/a  75,962  awb_top_second_pass.rst
place, gain box north   awb_top    9a4ec46  placement   -15.7     -152.6    -12.2   n/a       n/a  75,962  awb_top_second_pass.rst
tree, gain box north    awb_top    9a4ec46  clock tree  -121.5    -20,279   +10.0   n/a       n/a  75,962  awb_top_second_pass.rst
global rt., box north   awb_top    9a4ec46  global rt.  -409.5    -210,545  -90.2   18,934    n/a  75,962  awb_top_second_pass.rst
place, box SW, 0.70     awb_top    (work)   placement   +0.7      0.0       -10.8   n/a       n/a  75,962  awb_top_second_pass.rst
tree, box SW, 0.70      awb_top    (work)   clock tree  -237.0    -25,899   +10.0   n/a       n/a  75,962  awb_top_second_pass.rst
global rt., SW, 0.70    awb_top    (work)   global rt.  -387.7    -113,772  -128.3  4,177     n/a  75,962  awb_top_second_pass.rst
detail rt., SW, 0.70    awb_top    af003d8  detail rt.  n/a       n/a       n/a     4,177     35   75,962  awb_top_second_pass.rst
sign-off, rebuilt       awb_stats  762576a  sign-off    +4.5      0         +10.4   0         0    6,688   signoff.csv
place, third pass       awb_top    762576a  placement   +0.7      0.0       -10.8   n/a       n/a  75,962  awb_top_third_pass.rst
tree, third pass        awb_top    762576a  clock tree  -115.3    n/a       +10.1   n/a       n/a  75,962  awb_top_third_pass.rst
global rt., M2 to M9    awb_top    762576a  global rt.  -45.4     n/a       +10.0   0         n/a  75,962  awb_top_third_pass.rst
sign-off, M2 to M9      awb_top    762576a  sign-off    -10.4     -42.5     -8.6    0         441  75,962  awb_top_third_pass.rst
flat timing, M2 to M9   both       762576a  sign-off    -10.4     -42.5     -18.0   n/a       n/a  75,962  awb_top_third_pass.rst
global rt., M2 to M7    awb_top    (work)   global rt.  -347.9    n/a       +7.8    8         n/a  75,962  awb_top_third_pass.rst
sign-off, M2 to M7      awb_top    (work)   sign-off    -985.7    -260,200  -74.1   8         1    75,962  awb_top_third_pass.rst
flat timing, M2 to M7   both       (work)   sign-off    -985.7    -566,811  -95.9   n/a       n/a  75,962  awb_top_third_pass.rst
place, data flow, SE    awb_top    717c5f6  placement   -108.2    -4,160    n/a     n/a       n/a  75,962  awb_top_fourth_pass.rst
global rt., data flow   awb_top    717c5f6  global rt.  -318.0    n/a       n/a     0         n/a  75,962  awb_top_fourth_pass.rst
place, box SW, region   awb_top    (work)   placement   -55.7     -4,014    n/a     n/a       n/a  75,962  awb_top_fourth_pass.rst
tree, box SW, region    awb_top    (work)   clock tree  -30.1     n/a       +10.0   n/a       n/a  75,962  awb_top_fourth_pass.rst
global rt., box SW      awb_top    (work)   global rt.  -1045.5   n/a       n/a     89        n/a  75,962  awb_top_fourth_pass.rst
global rt., resist.     awb_top    (work)   global rt.  -278.8    -108,380  n/a     n/a       n/a  75,962  awb_top_fourth_pass.rst
flat timing, SDC cut    both       09f496c  sign-off    -985.7    -566,811  -95.9   n/a       n/a  75,962  awb_top_fourth_pass.rst
global rt., 00a5c53     awb_top    00a5c53  global rt.  -122.5    n/a       +10.1   0         n/a  75,962  awb_top_fourth_pass.rst
sign-off, c1579d7       awb_top    c1579d7  sign-off    -836.5    n/a       +8.6    0         6    75,962  awb_top_fourth_pass.rst
flat timing, c1579d7    both       c1579d7  sign-off    -844.2    -27,624   +8.6    n/a       n/a  75,962  awb_top_fourth_pass.rst
sign-off, PASS again    awb_stats  c1579d7  sign-off    +4.5      0         +10.4   0         0    6,688   signoff.csv
place, table read       awb_top    (work)   placement   -425.1    n/a       n/a     n/a       n/a  75,962  awb_top_fifth_pass.rst
tree, run A             awb_top    (work)   clock tree  -319.3    -23,281   +10.0   n/a       n/a  75,962  awb_top_fifth_pass.rst
global rt., run A       awb_top    (work)   global rt.  -214.2    n/a       +9.0    6         n/a  75,962  awb_top_fifth_pass.rst
tree, SRAM taps, run C  awb_top    55bfde8  clock tree  -205.6    -17,095   +10.0   n/a       n/a  75,962  awb_top_fifth_pass.rst
global rt., run C       awb_top    55bfde8  global rt.  -363.3    n/a       -8.8    29        n/a  75,962  awb_top_fifth_pass.rst
place, no routab., D    awb_top    (work)   placement   +0.2      0         n/a     n/a       n/a  75,962  awb_top_fifth_pass.rst
global rt., run D       awb_top    (work)   global rt.  -784.2    n/a       -146.7  171       n/a  75,962  awb_top_fifth_pass.rst
tree, clusters 12/25    awb_top    (work)   clock tree  -281.7    -18,851   +10.0   n/a       n/a  75,962  awb_top_fifth_pass.rst
detail rt., run C       awb_top    55bfde8  detail rt.  n/a       n/a       n/a     29        3    75,962  awb_top_fifth_pass.rst
reset X simulation      both       d6bdbab  synthesis   n/a       n/a       n/a     n/a       n/a  n/a     reset_xsim.rst
function checks         both       b1fca17  RTL         n/a       n/a       n/a     n/a       n/a  n/a     mutants.rst
scan shift              both       670b00b  placement   n/a       n/a       n/a     n/a       n/a  n/a     scan.rst
global rt., run E       awb_top    b40dc1c  global rt.  -448.0    n/a       -3.6    30        n/a  75,962  awb_top_sixth_pass.rst
detail rt., run E       awb_top    b40dc1c  detail rt.  -517.4    n/a       -122.4  30        1    75,962  awb_top_sixth_pass.rst
global rt., run F       awb_top    (work)   global rt.  -488.0    n/a       +6.5    59        n/a  75,962  awb_top_sixth_pass.rst
detail rt., run E2      awb_top    437fee0  detail rt.  -517.4    n/a       -122.4  30        2    75,962  awb_top_sixth_pass.rst
detail rt., run F2      awb_top    (work)   detail rt.  -607.6    n/a       -153.3  59        2    75,962  awb_top_sixth_pass.rst
global rt., run E3      awb_top    6f619ca  global rt.  -235.1    n/a       -0.6    32        n/a  75,962  awb_top_sixth_pass.rst
detail rt., run E3      awb_top    6f619ca  detail rt.  -430.3    n/a       -75.8   32        0    75,962  awb_top_sixth_pass.rst
routed, E2, no round    awb_top    437fee0  sign-off    -473.1    n/a       -122.4  30        2    75,962  awb_top_sixth_pass.rst
routed, E3, no round    awb_top    6f619ca  sign-off    -322.7    n/a       -136.9  32        0    75,962  awb_top_sixth_pass.rst
global rt., run H       awb_top    3c1ec93  global rt.  -342.4    n/a       +14.0   33        n/a  75,962  awb_top_sixth_pass.rst
detail rt., run H       awb_top    3c1ec93  detail rt.  -495.3    n/a       -75.0   33        0    75,962  awb_top_sixth_pass.rst
round, run H            awb_top    2f80643  round       -457.7    n/a       -34.7   33        0    75,962  awb_top_sixth_pass.rst
sign-off, run H         awb_top    2f80643  sign-off    -370.0    -40,180   -170.4  33        0    75,962  awb_top_sixth_pass.rst
global rt., run B       awb_top    41d6c51  global rt.  -256.0    n/a       +24.0   283       n/a  75,962  awb_top_sixth_pass.rst
global rt., run D       awb_top    (work)   global rt.  -217.2    n/a       +21.4   1         n/a  75,962  awb_top_sixth_pass.rst
detail rt., run D       awb_top    (work)   detail rt.  n/a       n/a       n/a     1         36   75,962  awb_top_sixth_pass.rst
round on run H, new     awb_top    259d139  round       -368.7    n/a       -43.4   33        0    75,962  awb_top_seventh_pass.rst
global rt., run J       awb_top    (work)   global rt.  -170.6    n/a       +10.0   304       n/a  75,962  awb_top_seventh_pass.rst
global rt., run J2      awb_top    (work)   global rt.  -275.0    n/a       n/a     476       n/a  75,962  awb_top_seventh_pass.rst
sign-off, release       awb_stats  a45fb8d  sign-off    +4.5      0         +10.4   0         0    6,688   release_1.0.rst
global rt., release     awb_top    a45fb8d  global rt.  -346.3    n/a       +1.1    68        n/a  75,962  awb_top_seventh_pass.rst
detail rt., release     awb_top    a45fb8d  detail rt.  -299.3    n/a       -90.2   68        0    75,962  awb_top_seventh_pass.rst
round, release          awb_top    a45fb8d  round       -288.6    n/a       -39.8   68        0    75,962  awb_top_seventh_pass.rst
sign-off, release       awb_top    a45fb8d  sign-off    -286.6    -20,130   -71.6   68        0    75,962  release_1.0.rst
flat timing, release    both       a45fb8d  sign-off    -286.6    -20,308   -39.8   n/a       n/a  75,962  release_1.0.rst
place, table ack        awb_top    53d0392  placement   -119.6    -1,026    n/a     n/a       n/a  75,962  awb_top_eighth_pass.rst
global rt., rel. 1.1    awb_top    53d0392  global rt.  -143.4    -6,264    -13.4   57        n/a  75,962  awb_top_eighth_pass.rst
detail rt., rel. 1.1    awb_top    53d0392  detail rt.  -296.9    -25,067   -77.9   57        0    75,962  awb_top_eighth_pass.rst
round, release 1.1      awb_top    53d0392  round       -207.8    n/a       -27.6   57        0    75,962  awb_top_eighth_pass.rst
sign-off, rel. 1.1      awb_stats  53d0392  sign-off    +4.5      0         +10.4   0         0    6,688   release_1.1.rst
sign-off, rel. 1.1      awb_top    53d0392  sign-off    -208.2    -26,437   -27.5   57        0    75,962  release_1.1.rst
flat timing, rel. 1.1   both       53d0392  sign-off    -208.2    -26,437   -27.5   n/a       n/a  75,962  release_1.1.rst
global rt., trial b     awb_top    (work)   global rt.  -372.0    -23,659   +8.6    28        n/a  75,962  awb_top_eighth_pass.rst
global rt., trial c     awb_top    (work)   global rt.  -206.3    -4,063    -2.5    40        n/a  75,962  awb_top_eighth_pass.rst
global rt., trial d     awb_top    (work)   global rt.  -144.9    -8,627    +2.6    21        n/a  75,962  awb_top_eighth_pass.rst
round, trial d          awb_top    (work)   round       -117.7    n/a       -26.0   21        0    75,962  awb_top_eighth_pass.rst
sign-off, rel. 1.2      awb_stats  3aa9f43  sign-off    +4.5      0         +10.4   0         0    6,688   release_1.2.rst
sign-off, rel. 1.2      awb_top    3aa9f43  sign-off    -140.1    -8,514    -26.7   21        0    75,962  release_1.2.rst
flat timing, rel. 1.2   both       3aa9f43  sign-off    -140.1    -8,514    -26.7   n/a       n/a  75,962  release_1.2.rst
global rt., trial f2    awb_top    (work)   global rt.  -98.6     -2,817    +10.1   48        n/a  75,962  awb_top_ninth_pass.rst
global rt., trial g     awb_top    (work)   global rt.  -123.2    -6,404    -33.3   55        n/a  75,962  awb_top_ninth_pass.rst
round, trial f2         awb_top    (work)   round       -133.7    -2,188    +2.1    48        0    75,962  awb_top_ninth_pass.rst
round, trial f3         awb_top    (work)   round       -133.7    -2,188    +2.1    48        0    75,962  awb_top_ninth_pass.rst
sign-off, trial f3      awb_top    (work)   sign-off    -133.7    -2,188    +1.3    48        0    75,962  awb_top_tenth_pass.rst
tree stage, trial h     awb_top    ec7e4b2  tree        -178.1    n/a       +13.8   n/a       n/a  75,962  awb_top_tenth_pass.rst
global rt., trial h     awb_top    ec7e4b2  global rt.  -101.5    n/a       +3.6    31        n/a  75,962  awb_top_tenth_pass.rst
sign-off, trial h       awb_top    ec7e4b2  sign-off    -146.8    -5,584    +2.0    31        0    75,962  awb_top_eleventh_pass.rst
sign-off, trial h2      awb_top    cfcb7e5  sign-off    -71.7     -890      +3.6    31        0    75,962  awb_top_eleventh_pass.rst
round, release 1.3      awb_top    cfcb7e5  round       -71.7     n/a       +1.2    31        0    75,962  awb_top_eleventh_pass.rst
sign-off, rel. 1.3      awb_stats  cfcb7e5  sign-off    +4.5      0         +10.4   0         0    6,688   release_1.3.rst
sign-off, rel. 1.3      awb_top    cfcb7e5  sign-off    -71.7     -890      +3.6    31        0    75,962  release_1.3.rst
flat timing, rel. 1.3   both       cfcb7e5  sign-off    -71.7     -890      -36.9   n/a       n/a  75,962  release_1.3.rst
round, trial i          awb_top    (work)   round       -31.4     n/a       +10.1   31        n/a  75,962  awb_top_eleventh_pass.rst
level checks, rel. 1.3  both       cfcb7e5  sign-off    n/a       n/a       n/a     n/a       n/a  75,962  release_1.3.rst
round, trial j2         awb_top    (work)   round       -28.1     n/a       +10.1   31        n/a  75,962  awb_top_twelfth_pass.rst
round, trial k          awb_top    (work)   round       -37.7     n/a       +10.1   31        n/a  75,962  awb_top_twelfth_pass.rst
sign-off, trial k       awb_top    (work)   sign-off    -45.4     -80       +9.3    31        0    75,962  awb_top_twelfth_pass.rst
flat timing, trial k    both       (work)   sign-off    -45.4     -80       +1.3    n/a       n/a  75,962  awb_top_twelfth_pass.rst
round, trial m          awb_top    (work)   round       +0.1      n/a       +10.1   31        n/a  75,962  awb_top_twelfth_pass.rst
sign-off, trial m       awb_top    (work)   sign-off    -38.5     -112      met     31        0    75,962  awb_top_twelfth_pass.rst
round, trial n          awb_top    c0007b0  round       -0.2      n/a       +10.1   31        n/a  75,962  awb_top_thirteenth_pass.rst
sign-off, trial n       awb_top    c0007b0  sign-off    -10.1     -11       +9.4    31        0    75,962  awb_top_thirteenth_pass.rst
flat timing, trial n    both       c0007b0  sign-off    -10.1     -11       +1.3    n/a       n/a  75,962  awb_top_thirteenth_pass.rst
level checks, trial n   both       c0007b0  sign-off    n/a       n/a       n/a     n/a       n/a  75,962  awb_top_thirteenth_pass.rst
route, release 1.4      awb_top    f9f96e8  route       n/a       n/a       n/a     n/a       n/a  75,962  awb_top_thirteenth_pass.rst
mutants, gated gains    awb_top    d6d2f0d  RTL         n/a       n/a       n/a     n/a       n/a  n/a     mutants.rst
mutants, partition      awb_stats  7102547  RTL         n/a       n/a       n/a     n/a       n/a  n/a     mutants.rst
route, release 1.7      awb_top    8515cc6  route       n/a       n/a       n/a     575       854  75,962  release_1.7.rst
sign-off, rel. 1.8      awb_stats  ffafe6a  sign-off    +4.5      0         +10.4   0         0    6,688   release_1.8.rst
place, release 1.8      awb_top    ffafe6a  placement   -131.5    -2,458    n/a     n/a       n/a  75,962  release_1.8.rst
global rt., rel. 1.8    awb_top    ffafe6a  global rt.  -150.7    -11,507   n/a     0         n/a  75,962  release_1.8.rst
round, release 1.8      awb_top    ffafe6a  round       -102.6    n/a       +4.4    0         0    75,962  release_1.8.rst
round core, gather      awb_top    2f13608  round       -250.3    n/a       n/a     n/a       2    75,962  release_1.9.rst
round core, gather 2    awb_top    bb28e64  round       -181.0    n/a       n/a     n/a       n/a  75,962  release_1.9.rst
round, release 1.9      awb_top    bb28e64  round       -102.6    n/a       +4.4    n/a       0    75,962  release_1.9.rst
sign-off, rel. 1.9      awb_stats  d769040  sign-off    +4.5      0         +10.4   0         0    6,688   release_1.9.rst
======================  =========  =======  ==========  ========  ========  ======  ========  ===  ======  =====================

Runs marked (work) were made on the working tree before the commit that
recorded them. The sign-off figures of the partition are kept in
``runs/signoff.csv``, which ``signoff run --record`` writes.
