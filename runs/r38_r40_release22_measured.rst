=====================================================================
R38 to R40 Release 2.2 measured: power, static drop, coverage, mutants
=====================================================================

R34 to R36 left release 2.2 without a workload power, a static drop, a
coverage or mutant figure and with failing netlist runs, because the
testbench's workload and phases runs failed on the read rate at a fabric
read latency equal to the tracker entry count (L = TRACKER_ENTRIES), and
the sign-off takes those items only from runs that pass. The testbench,
the limits file and the bench's pending list were then taken again from
the specification's lock: the runs print the read figures at
L = TRACKER_ENTRIES and fail only where a read rate leaves the tracker's own
bound (at least 95% of 1,000 x TRACKER_ENTRIES / (L + 4.5), at most 5% above
1,000 x TRACKER_ENTRIES / L), and six goals judge the read figures at the
point. The project's pending rows for the items that the failing runs had
stopped were removed; the row for the register-file clock arrival stays.
The RTL, the flow and the layouts did not change (one comment of the
completion scan changed, and synthesis gave the same netlist).

Runs R38 to R40
---------------

R38 to R40 are ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 10577fb with an empty ``build/`` under ``/var/cache``. The
clone rebuilt every revision, and the three final DEFs are those of R34 to
R36 byte for byte (MD5 ``a4c227c2...``, ``eb7d37f7...``, ``bd7c18e5...``).
Each revision was signed off whole, one after another, and the target then
ran the project's own checks on each::

  R38: SIGNOFF OPEN orcasta_iob (not signed off): 27 passed; open: goals; not applicable:
       lock, frozen, antenna, rebuilt, levels, record
  R39: SIGNOFF OPEN orcasta_iob_eco1 (not signed off): 27 passed; open: goals; not
       applicable: lock, antenna, rebuilt, levels, faults, record
  R40: SIGNOFF OPEN orcasta_iob_eco (not signed off): 27 passed; open: goals; not
       applicable: lock, antenna, rebuilt, levels, faults, record

The own checks of the target all passed on the three layouts (floorplan,
reset paths, four-state reset, scan shift of the 16 chains, clocks, the
equivalence of each final netlist with its RTL, the core reset and read rate
cases, the link handshake, the hand-off views and the hold-cell report), and
so did the bad cases of the base's final-view checks and of the core reset
and read rate cases. The whole target took 3 h 53 min on 8 threads (from
01:46 to 05:39), while continuous integration (``make ci``, 21 steps, all
passed) ran in a second fresh clone of the same commit for its first 14
minutes. The sign-off wrote the recorded figures into the clone's
``runs/signoff.csv``, which is committed with this record.

The clone lies outside the project's parent folder, so the sign-off's lock
check had no lock to compare and reports N/A. The lock comparison was run
in the project's folder on the same files: ``signoff lock`` gave LOCK PASS
(0 of 6 locked files missing or changed, 0 pending rows off the locked
list).

Every item open in R38 to R40 is one of the six read goals on the bench's
pending list: 4 KB reads (896 lines per 1,000 cycles), back-to-back 64-byte
reads (896), the least over MPS 1, 2 and 4 KB (896), the least over the
``clk_core`` phases (889), the phases run's reads at the point (889,
against 990) and the mixed share of its bound (871 of 921, 0.946, against
0.99). All 12 runs of the testbench pass on the RTL, and all 12 pass on the
synthesized and on the final netlist of each revision (gatesim, 24 items).

Figures
-------

Every figure below is the sign-off's own, from R38, R39 and R40. Power is
at TT on the workload run of each final netlist.

======================================  ==============  ==============  ==============
Figure                                  Base, R38       ECO 1, R39      Both ECOs, R40
======================================  ==============  ==============  ==============
Power, workload (estimate)              100.32 mW       100.33 mW       100.34 mW
  internal, switching, leakage          37.79, 6.09,    37.80, 6.09,    37.80, 6.10,
                                        2.44 mW         2.44 mW         2.44 mW
  register files (views and 3 mW each)  81.82 mW        81.82 mW        81.82 mW
Static IR drop, VDD                     0.755%, 5.29    0.755%, 5.29    0.755%, 5.29
                                        mV              mV              mV
Static IR drop, VSS                     0.693%, 4.85    0.693%, 4.85    0.693%, 4.85
                                        mV              mV              mV
Line coverage                           99.47%          99.48%          99.48%
Branch coverage                         99.25%          99.25%          99.25%
Mutants caught, all                     28 of 30        28 of 30        28 of 30
Mutants caught, control                 19 of 20        19 of 20        19 of 20
Testbench runs, RTL                     12 of 12        12 of 12        12 of 12
Testbench runs, netlists                24 of 24        24 of 24        24 of 24
Faults put back, caught                 8 of 8          n/a             n/a
Setup slack, func / shift, SS           +124.9 /        +78.4 /         +78.4 /
                                        +250.9 ps       +235.7 ps       +234.3 ps
Hold slack, FF                          +8.0 ps         +8.0 ps         +8.0 ps
Write lines, workload and phases        1,000, 1,000    1,000, 1,000    1,000, 1,000
Read header to first REQ flit           8 cycles        8 cycles        8 cycles
======================================  ==============  ==============  ==============

The six read goals give the same figures on every revision: 4 KB reads
896, 64-byte reads 896, the least over MPS 1, 2 and 4 KB 896, the least
over the ``clk_core`` phases 889, the phases run's reads at the point 889,
and the mixed phase 871 against its bound of 921 (0.946). The phases run
also prints 780 at L = 40 and 525 at L = 60, within the tracker's bound.

Power is the sign-off's own, from its simulation of the workload run on
each final netlist, with each register file counted at 3 mW beside the
instances' own power. The register files' views are typical only and
charge one flat energy per clock edge, so the figure is an estimate, not a
measurement of a characterized macro. Release 2.1 gave 101.3 mW and 0.77%
on every revision (R31 to R33).

The sign-off's coverage and mutant draw on the RTL (the same draw in each
revision's run)::

  survivor 15 (all): rtl/iob_clock_gate.sv:13: the clock of one completion
      record FIFO entry's gate inverted at the clock pin of a completion
      descriptor row's gate (u_cpl_scan.u_desc_fifo.g_row[18])
  survivor 22 (all): rtl/iob_write_buffer.sv:31: u_write_buffer.wbe[38]
      stuck at 1 in the lane enable of write-buffer lane 4
  survivor 98 (control): rtl/iob_write_buffer.sv:31: the lane term
      '|wbe[lane*8 +: 8]' stuck at 1 in lane 0's write enable

These are the survivors that the README lists among its known weaknesses,
with the argument for each; none is proved equivalent.

What was not checked
--------------------

- ``make signoff SIGNOFF_ARGS=--release`` was not run: the six read goals
  are open, so a release run fails by its own rule.
- The read rates at L = TRACKER_ENTRIES with 64 entries still come from the
  project's own case, not from the locked testbench, which runs the design
  at its own entry count (35).
