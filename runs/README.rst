.. ----------------------------------------------------------------------
.. README.rst
.. Layout and bench runs and their results
.. ----------------------------------------------------------------------

=======
Runs
=======

1 Runs
======

Each run below was made with the Makefile at full size, and each has a
record of its own in this folder. Slacks are at the slow corner on
placement estimates (clock stage) or global routes (global route
stage), and hold is the worst hold slack over the slow and fast
corners. Area is the standard cell area without fill. A dash marks a
figure that the run did not reach.

==========  ==========  =========  ==========  ========  ========  ===========  =====  ============
Run         Level       Stage      WNS (ps)    TNS (ps)  Hold      Overflow     DRC    Area (um2)
clock-1     rxdl_slice  clock      -6.2        -8.2      -8.2      -            -      not recorded
clock-1     rxdl_queue  clock      -125.9      -31,480   +10.6     -            -      not recorded
clock-2     rxdl_slice  clock      -42.6       -102.4    met       -            -      10,400
clock-2     rxdl_queue  clock      -46.6       -6,917    met       -            -      12,940
clock-3     rxdl_slice  clock      +2.4        0.0       met       -            -      about 10,400
clock-3     rxdl_queue  clock      -24.5       -616.1    met       -            -      about 12,940
groute-1    rxdl_slice  groute     -           -         -         276 edges    -      -
groute-1    rxdl_queue  groute     -62.6       -7,905    +0.9      none         -      -
groute-1    rxdl_slice  place      -           -         -         -            -      -
groute-2    rxdl_slice  groute     -2.9        -2.9      -         none         -      -
groute-2    rxdl_queue  groute     +3.4        0.0       -         none         -      -
route-1     rxdl_slice  final      -4.1        -         +1.4      -            0      10,192
route-1     rxdl_queue  final      +1.9        -         +11.2     -            0      13,112
top-1       rxdl        groute     -           -         -         99 edges     -      3,536
groute-3    rxdl_slice  groute     -55.2       -3,260    +12.3     -            -      -
route-2     rxdl_slice  final      -4.1        -         +1.4      -            0      10,192
route-2     rxdl_queue  final      +1.9        -         +11.2     -            0      13,111
signoff-2   rxdl_slice  sign-off   +12.5       -         +2.0      -            pass   10,192
signoff-2   rxdl_queue  sign-off   +23.4       -         +11.0     -            pass   13,111
top-2 a     rxdl        groute     -327.1      -88,228   -130.5    none         -      -
top-2 j     rxdl        groute     -34.9       -97       -80.4     none         -      -
top-2       rxdl        final      -26.8       -13,769   +8.0      none         0      -
signoff-2   rxdl        sign-off   pass        -         pass      -            -      -
signoff-1   rxdl_slice  sign-off   +13.0       -         +1.2      -            pass   10,192
signoff-1   rxdl_queue  sign-off   +23.1       -         +11.0     -            pass   13,112
route-3     rxdl_slice  final      -0.1        -         +12.3     -            0      10,231
route-3     rxdl_queue  final      +2.5        -         +11.2     -            0      13,231
signoff-3   rxdl_slice  sign-off   +11.4       -         +11.9     -            1      10,231
signoff-3   rxdl_queue  sign-off   +23.4       -         +11.0     -            pass   13,231
top-3 b     rxdl        groute     -140.5      -1,471    +10.0     none         -      -
top-3 c     rxdl        groute     -1.1        -3.2      -27.9     none         -      -
top-3 d     rxdl        groute     -1.1        -3.2      +10.2     none         -      -
top-3       rxdl        route      -38.2       -12,078   -6.5      -            0      -
top-3       rxdl        final      -11.7       -150.0    +9.5      -            0      -
signoff-4   rxdl_slice  sign-off   +11.4       -         +11.9     -            1      10,231
signoff-4   rxdl_queue  sign-off   +23.4       -         +11.0     -            pass   13,231
top-4       rxdl        groute     -84.5       -344.4    +10.1     none         -      -
top-4       rxdl        route      -58.0       -98.3     +9.1      -            0      -
top-4 a     rxdl        final      -91.0       -15,862   -3.7      -            0      -
top-4 b     rxdl        final      -152.8      -13,392   -3.7      -            0      -
top-4       rxdl        final      -24.1       -14,213   -4.7      -            0      -
top-4       rxdl        sign-off   -6.8        -8.8      -3.3      -            -      -
top-5       rxdl        final      -26.2       -6,911    -3.0      -            0      -
top-5       rxdl        sign-off   +15.6       -         -1.4      -            -      -
signoff-5   rxdl_queue  sign-off   +23.4       -         +11.0     -            pass   13,231
signoff-5   rxdl_slice  groute     -           -         -         none         -      -
signoff-5   rxdl_slice  final      -6.5        -         +11.4     -            0      10,175
signoff-5   rxdl_slice  sign-off   +8.2        -         +11.0     -            pass   10,175
top-6       rxdl        groute     -41.2       -423.9    -         none         -      -
top-6       rxdl        route      -29.7       -238.9    -3.0      -            918    -
top-6       rxdl        final      -14.3       -5,345    +10.5     -            0      -
top-6       rxdl        sign-off   +7.8        -         +9.6      -            -      -
extract-1   rxdl_slice  final      -5.6        -5.6      +11.0     -            -      -
extract-1   rxdl        final      -17.7       -8,496    +8.7      -            -      -
top-7 a     rxdl        route      -           -         -         -            689    -
top-7 b     rxdl        route      -6.9        -7.8      -0.6      -            0      -
top-7 c     rxdl        final      -37.0       -23,850   +4.8      -            0      -
top-7       rxdl_slice  final      -5.8        -6.3      +11.0     -            0      10,180
top-7       rxdl_queue  final      +5.1        0.0       +11.0     -            0      13,239
top-7       rxdl        groute     -23.7       -34.2     +10.5     none         -      -
top-7       rxdl        route      -1.8        -16.7     +0.1      -            0      -
top-7       rxdl        final      +2.4        0.0       +11.1     -            0      3,921
top-7       rxdl_slice  sign-off   +2.0        -         +11.0     -            pass   10,180
top-7       rxdl_queue  sign-off   +22.5       -         +11.0     -            pass   13,239
top-7       rxdl        sign-off   +14.4       -         +10.7     -            1      3,921
top-7 d     rxdl        final      -13.6       -13.6     +9.5      -            0      -
top-8       rxdl_slice  final      -5.9        -6.3      +11.0     -            0      10,180
top-8       rxdl_queue  final      +5.1        0.0       +11.0     -            0      13,239
top-8       rxdl        groute     -69.1       -259.2    +10.1     none         -      -
top-8       rxdl        route      -32.6       -76.9     -34.7     -            0      -
top-8 a     rxdl        final      -2.0        -38.1     +10.3     -            0      -
top-8 b     rxdl        final      +5.7        0.0       +10.3     -            0      -
top-8       rxdl        final      +5.7        0.0       +10.3     -            0      4,359
top-8       rxdl_slice  sign-off   +8.0        -         +11.0     -            pass   10,180
top-8       rxdl_queue  sign-off   +22.5       -         +11.0     -            pass   13,239
top-8       rxdl        sign-off   +12.2       -         +10.2     -            1      4,359
top-9 1     rxdl_slice  groute     -122.3      -15,928   +12.7     -            -      -
top-9 2     rxdl_slice  route      -           -         -         -            4,470  -
top-9 3     rxdl_slice  place      -63.1       -2,394    -         -            -      -
top-9 4     rxdl_slice  route      -27.7       -175.4    -         3,807 trk    >150   -
top-9 D     rxdl_slice  groute     -35.7       -169.3    +12.1     2,548 trk    -      -
top-9 E     rxdl_slice  groute     -67.8       -1,148    +12.0     1,410 trk    -      -
top-9 G     rxdl_slice  groute     -28.8       -61.8     -         4,771 trk    -      -
top-9 H     rxdl_slice  final      -12.1       -25.4     +11.9     1,455 trk    0      10,533
top-9       rxdl_queue  final      +5.1        0.0       +11.0     -            0      13,239
top-9       rxdl        groute     -4.1        -5.5      +10.4     none         -      -
top-9       rxdl        route      +18.2       0.0       -5.5      -            0      -
top-9       rxdl        final      +3.3        0.0       +10.0     -            0      4,359
top-9       rxdl_slice  sign-off   +12.9       -         +11.9     -            pass   10,533
top-9       rxdl_queue  sign-off   +22.5       -         +11.0     -            pass   13,239
top-9       rxdl        sign-off   +5.6        -         +7.5      -            0      4,359
top-10 A    rxdl_slice  route      -26.4       -99.5     -         3,630 trk    333    -
top-10 B    rxdl_slice  final      -7.6        -15.5     +11.6     1,487 trk    0      10,505
top-10      rxdl_queue  final      +0.1        0.0       +11.5     2,984 trk    1,297  -
top-10 Q1   rxdl_queue  groute     -46.6       -279.0    -         4,805 trk    -      -
top-10 Q2   rxdl_queue  final      +2.9        0.0       +9.7      3,250 trk    1,458  -
top-10 Q3   rxdl_queue  final      +1.1        0.0       +11.6     none         306    -
top-10 Q4   rxdl_queue  final      +2.5        0.0       +10.5     none         0      -
top-10 Q5   rxdl_queue  final      +0.1        0.0       +10.9     1,277 trk    312    -
top-10 Q6   rxdl_queue  final      -30.3       -103.0    +10.5     none         0      13,170
top-10      rxdl        groute     -211.6      -26,901   +10.1     -            -      -
top-10      rxdl        route      -143.2      -10,635   -16.4     -            0      -
top-10      rxdl        final      +4.1        0.0       +10.0     -            0      -      
top-10      rxdl_slice  sign-off   +5.8        -         +11.6     -            1      10,505
top-10      rxdl_queue  sign-off   +4.2        -         +10.4     -            pass   13,170
top-10      rxdl        sign-off   +11.7       -         +9.6      -            -      -
top-11      rxdl        final      +3.9        0.0       +10.0     -            0      3,769
top-11      rxdl        sign-off   +7.5        -         +9.6      -            3      3,769
==========  ==========  =========  ==========  ========  ========  ===========  =====  ============

Bench runs are recorded in bench-1 and bench-2, and the surviving mutants in
mutants-1 to mutants-3. Run drop-1 traced the top's static drop and run
drop-2 broke it down along its path and estimated the supply pads and
bump rows that the partitions and the top then took. Run gatesim-queue
traced the deadlock test on the queue's netlist, and signoff-5 the
slice's register file straps and the partitions' whole runs that
followed. Runs signoff-4 and the top's sign-off run of that rebuild are
recorded in top-4. Run scan-1 shifted every chain of the three final
netlists, run xcheck-1 ran the four-state reset check on the RTL and the
final netlists at every clock gate, run flat-1 compared flat timing at
the fabric outputs with the partitions' views, run extract-1 compared
the flow's extraction with sign-off's, and run handoff-1 built the
hand-off views and checked the top's timing view against flat timing.
Run top-7 rebuilt every level with the closure changes; its
lettered rows are trials of the top on the partitions of run top-6 (a
to c) and of run top-7 (d). Run top-8 rebuilt every level from an empty
build folder; its lettered rows are the top's change-order round with
a narrower setup window (a and b), on the same routed top as its own
row. Run htree-1 built the top's H-tree on the partitions' clock-stage
views; its five tap arrivals at the slow corner on placement parasitics
are 229.3, 229.0, 232.1, 232.0 and 235.2 ps (slices 0 to 3, queue), a
spread of 6.1 ps. The second slice row of groute-1 is the attempt with
partial blockages over the pin channels, which stopped in placement.
The DRC column counts the router's violations at the end of the stage. Run top-9 rebuilt every level with
the RTL mends; its numbered rows are the slice's first four builds and
its lettered rows the slice's placement trials (runs/top-9.rst), whose
overflow column gives the tracks over 115% of capacity at global route.
Run top-10 rebuilt every level with the class request and arbiter
mends; its lettered rows are the slice's and the queue's placement
trials (runs/top-10.rst). Run top-11 ran the top's change-order round
again on the routed top of run top-10 and signed the top off whole; a
sign-off row's DRC column gives the deck's markers on the windows that
it sampled.
