====================
Orcasta-IOB run list
====================

Each run of the flow that decided something is listed below with the stage
it reached. Slack is at the slow corner for setup and the fast corner for
hold, in ps. Overflow is global-route overflow, DRC the detailed router's
count, and area the standard-cell utilization of the core. A record of each
run is kept beside this file.

====  =======  ==================  ========  =========  ======  ========  =====  ======  ===================================
Run   Commit   Stage reached       WNS       TNS        Hold    Overflow  DRC    Area    Record
====  =======  ==================  ========  =========  ======  ========  =====  ======  ===================================
R01   dba07b8  synthesis           -242      n/a        n/a     n/a       n/a    n/a     r01_tracker_sizing.rst
R02   bb9dde7  detailed placement  -32.3     -60.5      n/a     0         n/a    54.4%   r02_first_placement.rst
R03   bea142f  detailed route      +96.6     0          +8.0    0         244    58%     r03_first_route.rst
R04   0493dbf  whole sign-off      +53.7     0          +7.3    0         0      58.8%   r04_first_signoff.rst
R05   fb30424  sign-off, --record  +53.7     0          +7.3    0         0      58.8%   r05_signoff_pass.rst
R06   28c766f  whole sign-off      +29.8     0          +6.5    0         0      60.6%   r06_review_fixes.rst
R07   d2b929c  sign-off, stopped   n/a       n/a        n/a     0         0      n/a     r07_enable_slew.rst
R08   58a8e98  whole sign-off      +40.8     0          +6.6    0         0      60.5%   r08_signoff_pass.rst
R09   8e4c7da  sign-off, --record  +53.3     0          +6.3    0         0      63.2%   r09_closure_signoff.rst
R10   6925f1c  ECO 1, --record     +42.0     0          +6.3    0         0      63.3%   r10_r11_eco_signoff.rst
R11   6925f1c  ECO 1+2, --record   +42.0     0          +6.3    0         0      63.3%   r10_r11_eco_signoff.rst
R12   4dfcf01  release, stopped    +53.3     0          +6.3    0         0      63.2%   r12_r15_release.rst
R13   3990ab9  release, base       +53.3     0          +6.3    0         0      63.2%   r12_r15_release.rst
R14   3990ab9  release, ECO 1      +41.8     0          +6.3    0         0      63.3%   r12_r15_release.rst
R15   3990ab9  release, ECO 1+2    +41.8     0          +6.3    0         0      63.3%   r12_r15_release.rst
R16   3b70411  record, base        +104.9    0          +6.1    0         0      59.2%   r16_r21_release11.rst
R17   3b70411  record, ECO 1       +54.9     0          +5.7    0         0      59.3%   r16_r21_release11.rst
R18   3b70411  record, ECO 1+2     +54.9     0          +5.7    0         0      59.3%   r16_r21_release11.rst
R19   1dff63f  release, base       +104.9    0          +6.1    0         0      59.2%   r16_r21_release11.rst
R20   1dff63f  release, ECO 1      +54.9     0          +5.7    0         0      59.3%   r16_r21_release11.rst
R21   1dff63f  release, ECO 1+2    +54.9     0          +5.7    0         0      59.3%   r16_r21_release11.rst
R22   77f1910  record, base        +89.3     0          +6.9    0         0      59.4%   r22_r27_release20.rst
R23   77f1910  record, ECO 1       +33.1     0          +6.9    0         0      59.5%   r22_r27_release20.rst
R24   77f1910  record, ECO 1+2     +33.1     0          +7.0    0         0      59.5%   r22_r27_release20.rst
R25   b5661df  release, base       +89.3     0          +6.9    0         0      59.4%   r22_r27_release20.rst
R26   b5661df  release, ECO 1      +33.1     0          +6.9    0         0      59.5%   r22_r27_release20.rst
R27   b5661df  release, ECO 1+2    +33.1     0          +7.0    0         0      59.5%   r22_r27_release20.rst
R28   6123f43  record, base        +60.3     0          +7.2    0         0      57.8%   r28_r33_release21.rst
R29   6123f43  record, ECO 1       +51.4     0          +7.3    0         0      57.9%   r28_r33_release21.rst
R30   6123f43  record, ECO 1+2     +51.4     0          +7.3    0         0      57.9%   r28_r33_release21.rst
R31   08f2ce9  release, base       +60.3     0          +7.2    0         0      57.8%   r28_r33_release21.rst
R32   08f2ce9  release, ECO 1      +51.4     0          +7.3    0         0      57.9%   r28_r33_release21.rst
R33   08f2ce9  release, ECO 1+2    +51.4     0          +7.3    0         0      57.9%   r28_r33_release21.rst
R34   009739a  sign-off, --record  +124.9    0          +8.0    2         0      57.7%   r34_r36_core_reset_slots.rst
R35   f1f7337  ECO 1, --record     +78.4     0          +8.0    n/a       0      57.8%   r34_r36_core_reset_slots.rst
R36   f1f7337  ECO 1+2, --record   +78.4     0          +8.0    n/a       0      57.8%   r34_r36_core_reset_slots.rst
R37   5273816  base, --only        n/a       n/a        n/a     n/a       n/a    n/a     r34_r36_core_reset_slots.rst
R38   10577fb  record, base        +124.9    0          +8.0    2         0      57.7%   r38_r40_release22_measured.rst
R39   10577fb  record, ECO 1       +78.4     0          +8.0    n/a       0      57.8%   r38_r40_release22_measured.rst
R40   10577fb  record, ECO 1+2     +78.4     0          +8.0    n/a       0      57.8%   r38_r40_release22_measured.rst
====  =======  ==================  ========  =========  ======  ========  =====  ======  ===================================

R01's slack is the synthesis estimate with ideal clocks and wires by
fan-out, before any buffering or repair. R02's is with ideal clocks after
placement, before timing repair. R03's slack is that of global route with
propagated clocks after repair, before the detailed route. R04's is sign-off's
own, from extracted parasitics, and its DRC count is the deck's markers beyond
those that stock blocks also have.

R06 to R08 follow the second review's RTL changes inside the frozen outline.
R06 failed on static drop alone, R07 was stopped after its slew check failed
on the clock gates' test enables, and R08 passed. R07's router figures were
+81.3 ps and +4.0 ps, and its layout was not carried further.

R09 follows the closure of the early grant store and the completion
descriptors. Two whole runs before it did not pass: one on commit 94f572a
failed the RTL comparison on the grant types' array, and one on commit
f54fe5d failed slew on one hold buffer. Their layouts were not carried
further. The own checks on R09's layout passed except the floorplan check's
utilization (51.14% of the frozen core, limit 50%).

R10 and R11 are the scripted ECO stages on R09's routed database, ECO 1
alone and then ECO 2 on ECO 1's result, each signed off whole. Four ECO
layouts before them failed: one stage stopped on the base's new cell
structure, and three layouts failed the sign-off (the held copy's next state
after a net was tied to a constant, the RO_ENABLE register's next state
twice, and the parasitics of 23 and 38 nets whose new registers had bare
brackets in their names). Their causes are in the R10 and R11 record.

R12 was the first release run from a clean checkout (commit 4dfcf01). The
sign-offs of the base and of the revision with both ECOs passed, and the ECO 1 sign-off was killed when
two sign-offs side by side ran out of memory. The target then signed off
the revisions one after another, and R13 to R15 form the release run. R12's
slack and area are those of its base.

R16 to R21 follow the outline derived again for the released netlist
(specification, section 10.1). R16 to R18 are runs of the checks that give
the recorded figures, with ``--record``, on the layouts of commit 3b70411;
R19 to R21 are the release run, ``make signoff`` with ``--release`` in a
fresh clone of commit 1dff63f, which rebuilt the same layouts.

R22 to R27 follow the oldest-first REQ and TXDAT picks of release 2.0
(specification, section 10.2) and the fast-path hold behind a write due for
a cancel, on the same outline. R22 to R24 are runs of the checks that give
the recorded figures, bench and synthesis included, with ``--record``, on
the layouts of commit 77f1910; the base's routing check was killed for
memory in R22 and passed when run again alone. R25 to R27 are the release
run, ``make signoff`` with ``--release`` in a fresh clone of commit
b5661df, which rebuilt the same layouts. Global route leaves one gcell edge
over capacity by one track, with no edge short of tracks, as in R16.

R28 to R33 follow the register-file clock gates and the scan chains
stitched on the clock tree of release 2.1 (specification, section 10.3),
on the same outline. R28 to R30 are runs of the checks that give the
recorded figures, bench and synthesis included, with ``--record``, on the
layouts of commit 6123f43; two earlier records on the way were stopped (the
wire length of the base, then the test-enable slew), as their record
tells. R31 and R32 are the release run, ``make signoff`` with
``--release`` in a fresh clone of commit 08f2ce9, which rebuilt the same
layouts; it was stopped after R32, because its sign-off of both ECOs would
have ended after the time set for landing. R33, both ECOs whole with
``--release``, and the own checks of the target ran in a second fresh clone
of the same commit, which rebuilt the same layouts. Global route ends with
no overflow.

R34 to R36 follow the mends of release 2.2 (a core reset with a TLP in
transfer, the completer ID over a core reset, read slots taken 16 lines at
a time) on the same outline, with the testbench that measures reads at a
fabric read latency equal to the tracker entry count. Each is a whole
sign-off with ``--record``, one at a time, on the layouts built in the
project's folder; none signs off, because the workload run misses that
read rate (``runs/r34_r36_core_reset_slots.rst``).
R37 is the base's checks that R34 failed, run again ``--only`` with their
pending rows in place.

R38 to R40 are the whole sign-offs of release 2.2 again, with ``--record``,
after the testbench came to print the read figures at L = TRACKER_ENTRIES
and fail only outside the tracker's own bound, with six goals judging those
figures: ``make signoff`` in a fresh clone of commit 10577fb, which rebuilt
the layouts of R34 to R36 byte for byte. Each gives SIGNOFF OPEN with 27
checks passed, open only the six read goals
(``runs/r38_r40_release22_measured.rst``). The base's global route of R34
to R40 ends with 2 gcell edges over their adjusted capacity by 2 tracks,
all with free tracks, and detailed routing ends with no violation; the ECO
stages route incrementally on the base's routing and give no overflow
figure.
