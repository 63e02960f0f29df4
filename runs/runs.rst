Runs
====

Each row is one run of the flow on the whole block, at the slow corner in full mode unless noted. Slacks
are in ps; hold is the worst over the sign-off modes and corners where sign-off was run, else the flow's
own figure. Overflow is that of global routing, where the router's log gives it (n/r where it does not;
the router then ended without an overflow error); DRC is the router's count after detailed routing. Area is
the standard-cell area of the placed block without fill, taps and memories. A record of each run that
decided something is in the file named in the last column. The ECO runs (``mux_eco_*``) give the figures of
the flow's own timing reports on the clock-changed database before its hold round, and n/r where a figure was
not read; ``eco_sign_*`` are whole sign-offs of the ECO configuration. From ``layout_4`` on (release 2.0) the
``layout_*`` rows give the flow's own figures after the hold ECO and the ``sign_*`` rows sign-off's on the same
database. From ``layout_7`` on (release 2.1) hold is the worst over all four modes, and the area leaves out the
spare cells and decaps as well.

==========  =====================  =====  =====  =====  ========  =====  ==========  ================
run         stage reached          WNS    TNS    hold   overflow  DRC    area (um2)  record
==========  =====================  =====  =====  =====  ========  =====  ==========  ================
synth_1     synthesis, both sizes  -21    n/a    n/a    n/a       n/a    7,475       synthesis_1.rst
layout_1    GDS, slack sign-off    +66    0      +6.2   n/r       0      9,320       layout_1.rst
power_1     idle power, layout_1   n/a    n/a    n/a    n/a       n/a    n/a         power_1.rst
layout_2    GDS, whole sign-off    +41.6  0      +4.2   n/r       0      9,755       layout_2.rst
clean_1     clean rebuild, PASS    +41.6  0      +4.2   n/r       0      9,755       clean_1.rst
mutant_1    survivor of mutants    n/a    n/a    n/a    n/a       n/a    n/a         mutant_1.rst
layout_3    GDS, whole sign-off    +50.6  0      +10.0  n/r       0      9,782       layout_3.rst
release_1   clean clone, release   +50.6  0      +10.0  n/r       0      9,782       release_1.rst
mux_eco_1   ECO, first design      +50.0  0      +7.4   n/r       0      n/r         clock_eco.rst
mux_eco_2   ECO, second design     +50.2  0      +7.6   n/r       0      n/r         clock_eco.rst
mux_eco_3   ECO, third design      +50.1  0      +7.4   n/r       0      n/r         clock_eco.rst
mux_eco_4   ECO, fourth design     n/r    n/r    n/r    n/r       0      n/r         clock_eco.rst
eco_sign_1  ECO sign-off, FAIL     +50.5  0      +7.4   n/r       0      9,782       clock_eco.rst
eco_sign_2  ECO sign-off, FAIL     +50.5  0      +10.0  n/r       0      9,784       clock_eco.rst
eco_sign_3  ECO sign-off, PASS     +50.5  0      +10.0  n/r       0      9,784       clock_eco.rst
full5       1.0 sign-off, PASS     +50.6  0      +10.0  n/r       0      9,782       clock_eco.rst
release_2   clean clone, release   +50.5  0      +10.0  n/r       0      9,784       release_2.rst
synth_2     synthesis, both sizes  -21    n/a    n/a    n/a       n/a    7,491       synthesis_2.rst
layout_4    GDS, own checks        +53.5  0      +10.1  n/r       0      8,982       layout_4.rst
sign_4      sign-off, FAIL         +54.6  0      +9.65  n/r       0      8,982       layout_4.rst
layout_5    GDS, own checks        +68.3  0      +11.0  n/r       0      9,023       layout_5.rst
sign_5      sign-off, PASS         +74.2  0      +9.82  n/r       0      9,023       layout_5.rst
layout_6    GDS, own checks        +70.0  0      +12.0  n/r       0      9,028       layout_6.rst
sign_6      sign-off, PASS         +74.2  0      +10.9  n/r       0      9,028       layout_6.rst
release_3   clean clone, release   +74.2  0      +10.9  n/r       0      9,028       release_3.rst
capture_1   scan capture, 2.0      n/a    n/a    n/a    n/a       n/a    n/a         capture_1.rst
layout_7    GDS, own checks        +62.3  0      +12.0  n/r       0      9,013       layout_7.rst
sign_7      sign-off, FAIL         +70.6  0      +11.8  n/r       0      9,013       layout_7.rst
layout_8    GDS, capture hold      +72.1  0      -25.7  n/r       0      n/r         layout_7.rst
layout_9    GDS, dropped           +0.2   0      +12.0  n/r       0      n/r         layout_7.rst
layout_10   GDS, own checks        +72.7  0      +12.0  n/r       0      8,992       layout_7.rst
sign_8      sign-off, stopped      n/r    n/r    n/r    n/r       0      8,992       layout_7.rst
layout_11   GDS, own checks        +70.4  0      +12.0  n/r       0      8,993       layout_11.rst
sign_9      sign-off, PASS         +74.6  0      +12.0  n/r       0      8,993       layout_11.rst
capture_2   scan capture, 2.1      n/a    n/a    n/a    n/a       n/a    n/a         layout_11.rst
release_4   clean clone, FAIL      +74.6  0      +12.0  n/r       0      8,993       release_4.rst
release_5   clean clone, release   +74.6  0      +12.0  n/r       0      8,993       release_5.rst
stages_1    clock stages, 2.0/2.1  n/a    n/a    n/a    n/a       n/a    n/a         stages_1.rst
resets_1    bench, reset edges     n/a    n/a    n/a    n/a       n/a    n/a         resets_1.rst
capture_3   unknown bits traced    n/a    n/a    n/a    n/a       n/a    n/a         capture_3.rst
release_6   clean clone, release   +74.6  0      +12.0  n/r       0      8,993       release_6.rst
area_1      placement, 2.2 RTL     +39.8  0      n/a    n/a       n/a    n/r         area_1.rst
area_2      placement, 2.2 RTL     +62.7  0      n/a    n/a       n/a    n/r         area_1.rst
repair_1    ECO, capture repaired  +93.7  0      +12.0  n/r       0      8,997       repair_1.rst
memtest_1   bench, self-test       n/a    n/a    n/a    n/a       n/a    n/a         memtest_1.rst
layout_12   GDS, own checks        +57.3  0      +12.0  n/r       0      9,489       layout_12.rst
sign_10     sign-off, FAIL         +57.6  0      +12.0  n/r       0      9,489       layout_12.rst
bist_1      self-test, netlist     n/a    n/a    n/a    n/a       n/a    n/a         bist_1.rst
capture_4   scan capture, no mask  n/a    n/a    n/a    n/a       n/a    n/a         capture_4.rst
release_7   clean clone, FAIL      +57.6  0      +12.0  n/r       0      9,489       release_7.rst
release_8   clean clone, FAIL      +57.6  0      +12.0  n/r       0      9,489       release_8.rst
release_9   clean clone, release   +57.6  0      +12.0  n/r       0      9,489       release_9.rst
metal_1     metal-only fix, 2.3    +57.6  0      +12.0  n/r       0      9,489       metal_1.rst
shared_1    bench, shared bit      n/a    n/a    n/a    n/a       n/a    n/a         shared_1.rst
bist_2      self-test, faults      n/a    n/a    n/a    n/a       n/a    n/a         bist_2.rst
ci_28       make ci, clean clone   n/a    n/a    n/a    n/a       n/a    n/a         release_10.rst
release_10  clean clone, FAIL      +57.6  0      +12.0  n/r       0      9,489       release_10.rst
release_11  clean clone, release   +57.6  0      +12.0  n/r       0      9,489       release_11.rst
proof_3     proof, fixed netlist   n/a    n/a    n/a    n/a       n/a    n/a         proof_3.rst
powerup_1   power-up, FAIL         n/a    n/a    n/a    n/a       n/a    n/a         powerup_1.rst
start_1     bench, 2.4 changes     n/a    n/a    n/a    n/a       n/a    n/a         start_1.rst
metal_2     metal-only fix, 2.4    +57.6  0      +12.0  n/r       0      9,489       metal_2.rst
bist_3      netlist checks, 2.4    n/a    n/a    n/a    n/a       n/a    n/a         bist_3.rst
ci_29       make ci, clean clone   n/a    n/a    n/a    n/a       n/a    n/a         release_12.rst
release_12  clean clone, release   +57.6  0      +12.0  n/r       0      9,489       release_12.rst
feed_1      bench, feed limit      n/a    n/a    n/a    n/a       n/a    n/a         feed_1.rst
layout_13   GDS, 2.5               +35.7  0      +12.0  n/r       0      9,596       layout_13.rst
sign_11     sign-off, FAIL         +35.9  0      +12.0  n/r       0      9,596       layout_13.rst
ci_30       make ci, clean clone   n/a    n/a    n/a    n/a       n/a    n/a         release_13.rst
release_13  clean clone, release   +35.9  0      +12.0  n/r       0      9,596       release_13.rst
powerup_2   power-up, 2.5, FAIL    n/a    n/a    n/a    n/a       n/a    n/a         release_13.rst
feed_2      review, feed limit     n/a    n/a    n/a    n/a       n/a    n/a         feed_2.rst
ci_31       make ci, clean clone   n/a    n/a    n/a    n/a       n/a    n/a         release_14.rst
release_14  clean clone, release   +35.9  0      +12.0  n/r       0      9,596       release_14.rst
layout_14   GDS, 2.6               +49.0  0      +12.0  n/r       0      9,237       layout_14.rst
sign_12     sign-off, FAIL         +49.0  0      +12.0  n/r       0      9,237       layout_14.rst
feed_3      bench, queue rate      n/a    n/a    n/a    n/a       n/a    n/a         feed_3.rst
ci_32       make ci, clean clone   n/a    n/a    n/a    n/a       n/a    n/a         release_15.rst
release_15  clean clone, release   +49.0  0      +12.0  n/r       0      9,237       release_15.rst
==========  =====================  =====  =====  =====  ========  =====  ==========  ================
