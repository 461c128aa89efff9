# Orcasta-IOB

Orcasta-IOB is one inbound bridge slice between a PCIe 5.0 x16 controller and
the coherent mesh of a server SoC. It takes TLPs from the controller's
transaction layer on a 512-bit stream, cuts them into 64-byte line requests,
keeps PCIe producer-consumer order and same-line hazards, and issues the lines
on an AMBA CHI request-node port. Read data returns as in-order completions.
The block is built in ASAP7 at 1.0 GHz as one flat level of about 59,000 cells
and 18 register-file macros. Two functional ECOs follow on the routed base:
Relaxed Ordering for posted writes behind a configuration bit (ECO 1), and
allocation of snoopable lines only with a TPH hint (ECO 2).

![Routed layout](doc/images/layout.png)

The picture is the routed base layout of run R38 (`make doc-picture`), with
the routing dimmed and the PCIe and CHI ports marked on the west and east
edges. The spine holds the write-buffer macros W0 to W7 (fakeregfile_64x64)
in the north and the completion-buffer macros C0 to C7 (fakeregfile_128x64)
in the south, and the tracker payload macros REQ and DAT (fakeregfile_64x64)
stand in the east. The ECO revisions keep this placement and add 254 cells
(212 for ECO 1, 42 for ECO 2), resize and move none.

## Releases

Each release is named by the commit that holds its record; the tags are
made here and are not part of a received copy.

| Release | Commit | Runs | Left open |
|---|---|---|---|
| 1.0 | d7d9cb4 | R13 to R15 (release run on 3990ab9) | floorplan utilization 51.14% of the outline of RTL freeze, against the floorplan check's 50% |
| 1.1 | 2807541 | R19 to R21 (release run on 1dff63f), with the record of R16 to R18 | nothing |
| 2.0 | b710482 | R25 to R27 (release run on b5661df), with the record of R22 to R24 | nothing |
| 2.1 | 92e14d2 (tag v2.1) | R31 to R33 (release run on 08f2ce9), with the record of R28 to R30 | the register-file clock pins' arrival against release 2.0 |
| 2.2, not signed off | a8d073c | R38 to R40 (whole sign-offs with `--record` in a fresh clone of 10577fb), with the record of R34 to R37 | the six read goals at a fabric read latency equal to the tracker entry count; the register-file clock pins' arrival against release 2.0 |

Release 2.2 mends three defects of release 2.1 in one RTL change, laid out
once: a core reset while a TLP is still arriving no longer leaves a request
unanswered and `pcie_rx_ready` low for good (interface specification,
section 7.3); the completion scan's copies of COMPLETER_ID keep their value
over a core reset, so the first non-posted TLP after one takes no side
entry it does not need (section 6.4); and a read takes its completion
slots 16 lines at a time when it cannot take all of them, so 4 KB reads
with 64 tracker entries keep one line per cycle up to L = 60 (section 6.4;
specification, section 9.7). Its testbench measures every read figure at
a fabric read latency equal to the tracker entry count, the requirement's
point, which the design misses (below). Release 2.1 gated each
register-file clock pin by its port's own enable and stitched the scan
chains on the built clock tree, and release 2.0 made the tracker's picks
oldest first. Every revision carries these changes.

Release 1.0 stays buildable at its commit: a fresh clone of d7d9cb4 rebuilt
its base with `make final gds` on 8 threads to a final DEF byte for byte
that of R09 and R13. A sign-off of that commit would now fail its lock
comparison, because the locked die-area goal changed after it (from at most
28,424 to at most 30,262 um2). Release 1.1 stays buildable at its commit:
a fresh clone of 2807541 rebuilt its base with `make final gds` on 8
threads to the final DEF of R16 and R19 (MD5 d0b1d084...). Release 2.0
stays buildable at its commit: a fresh clone of b710482 rebuilt its base
with `make final` on 4 threads to the final DEF of R25 byte for byte (MD5
12ace7c0...), for the clock comparison below. Release 2.1's commit rebuilt
its base with `make final` in the project's folder to the final DEF of R31
byte for byte (MD5 0c463131...). Each release's record in
`runs/signoff.csv` is that of its own commit, so a release run of an older
commit compares against its own figures; a later commit's testbench,
locked limits and pending list are not those of an older commit.

## Targets and results

Release 2.2 is **not signed off**. Each revision's whole sign-off (R38
base, R39 ECO 1, R40 both ECOs, in a fresh clone of 10577fb) gives SIGNOFF
OPEN with 27 checks passed, open only the goals: the six read goals at
L = TRACKER_ENTRIES, which stand in `tb/pending`. All 12 runs of the
testbench pass on the RTL and on the synthesized and final netlist of each
revision, and power, static drop, coverage, mutants, DRC, LVS, timing and
every other check pass. The lock check reports N/A in a clone outside the
project's parent folder; `signoff lock` in the project's folder at the same
files gives LOCK PASS. The
project's own checks pass on all three layouts: floorplan (48.32% at the
floorplan, the scan items on each final DEF, a scan-enable fanout of at
most 32), reset paths, four-state reset, scan shift of all 16 chains of
each final netlist, clocks (every register-file clock pin behind its own
gate, skew at most 72.0 ps), the equivalence of each final netlist with its
RTL, the link handshake, the core reset and read rate cases, the hand-off
views and the hold-cell report of the base, ECO 1 and both ECOs, and the bad
cases of the base's final-view checks and of the new cases. Continuous
integration (`make ci`, 21 steps) passes on the same commit. The response
state case (`check-response-state`) came after these runs and was not part
of them: in a fresh clone of commit 2002a28, `make ci` (now 23 steps, with
an empty HOME) passes with the case and its bad case, and the case passes
on the RTL of the base, ECO 1 and both ECOs.

| Target | Specified | Base (R38) | ECO 1 (R39) | Both ECOs (R40) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps, both clocks | slack >= 0 | +124.9 ps func, +250.9 ps shift | +78.4 ps func, +235.7 ps shift | +78.4 ps func, +234.3 ps shift |
| Hold, FF, 10 ps | slack >= 0 | +8.0 ps | +8.0 ps | +8.0 ps |
| Power, workload (sign-off's estimate, TT) | base <= 110 mW; each ECO revision >= 60 mW below its release 2.0 figure | 100.3 mW (101.3 in release 2.1) | 100.3 mW, 72.1 below release 2.0's 172.4 | 100.3 mW, 72.1 below release 2.0's 172.4 |
| Static IR drop, 3 mW per macro | <= 2% per rail | 0.76% VDD (5.3 mV), 0.69% VSS (0.77% in release 2.1) | 0.76% VDD, 0.69% VSS | 0.76% VDD, 0.69% VSS |
| Hold cells in the final DEF (`make hold-report`) | <= 6,000, of which <= 1,500 on SI pins | 4,530, 258 on SI (5,166 and 346 in release 2.1) | 4,533, 260 on SI | 4,537, 263 on SI |
| Cell area | base <= 12,400 um2 | 12,244.4 um2 (12,287.0 in release 2.1) | 12,270.4 um2 | 12,274.9 um2 |
| Wire length | <= 1% above the revision's release 2.0 figure | 582,599 um, +0.55% | 587,996 um, +0.54% | 588,834 um, +0.54% |
| Register-file clock pins | release 2.0 arrival within a few ps at SS and FF | open: -18.6 to +15.5 ps at SS, -13.1 to +10.3 ps at FF | as the base | as the base |
| Clock insertion, skew (sign-off, SS) |  | 198 ps, 36.5 ps | 198 ps, 36.6 ps | 198 ps, 36.6 ps |
| Clock skew, own check | <= 100 ps | 72.0 ps SS, 46.1 ps FF | 72.0 ps SS, 46.2 ps FF | 72.0 ps SS, 46.2 ps FF |
| Write lines per 1,000 cycles | >= 950 | 1,000 | 1,000 | 1,000 |
| Read lines per 1,000 cycles, 4 KB reads at L = TRACKER_ENTRIES | >= 950 | open: 896 at L = 35 | open: 896 | open: 896 |
| Back-to-back 64-byte reads at L = TRACKER_ENTRIES | >= 950 | open: 896 at L = 35 | open: 896 | open: 896 |
| Read lines per 1,000 cycles, least of 4 KB reads at MPS 1, 2 and 4 KB, at L = TRACKER_ENTRIES | >= 950 | open: 896 | open: 896 | open: 896 |
| Reads at every `clk_core` phase (phases run) at L = TRACKER_ENTRIES | least >= 950; the run's reads after the phases >= 990 | open: 889 and 889 | open: 889 and 889 | open: 889 and 889 |
| Reads at 64 tracker entries (own case, RTL) | >= 950 at L = 60, the bound the design reaches | 1,000 at L = 60; 941 and 940 at L = 64 | as the base | as the base |
| Mixed reads and writes, write latency 8, at L = TRACKER_ENTRIES | >= 0.99 of 128,000 / (131 + 8) = 921 (spec. 9.12) | open: 871, 0.946 of 921 | open: 871, 0.946 | open: 871, 0.946 |
| Read header to first REQ flit | <= 11 cycles | 8 | 8 | 8 |
| Core reset with a TLP in transfer, completer ID over a core reset (own cases) | every request answered, `pcie_rx_ready` up within 32 cycles, read start <= 11 cycles | pass | pass | pass |
| Ready read's REQ with one REQ credit every 8 cycles, younger writes arriving | first credit + 4 cycles (interface spec. 6.9) | 8 cycles after its Comp, bound 8 | as the base | as the base |
| DRC, LVS | no class beyond a stock block's | 0 new markers, LVS clean | 0 new markers, LVS clean | 0 new markers, LVS clean |
| Die area | <= 30,262 um2 | 30,250 um2 | 30,250 um2 | 30,250 um2 |
| Utilization at the floorplan | 48% (own check: 47 to 50%) | 48.32% | as the base | as the base |
| Cells | about 52,000 (estimate) | 58,860 synthesized, 70,673 routed | 60,281 synthesized, 70,885 routed | 60,534 synthesized, 70,927 routed |
| ECO cells added, resized, moved | <= 400 over both ECOs | n/a | 212, 0, 0 | 254, 0, 0 |
| SLVT share of cells | <= 25% | 4.1% routed, 2.6% synthesized | 4.3% routed, 3.0% synthesized | 4.3% routed, 3.2% synthesized |
| Equivalence with the RTL | proved | proved (sign-off and own check) | proved against the patched RTL | proved against the patched RTL |
| Testbench on the synthesized and final netlists | every run passes | 24 of 24 | 24 of 24 | 24 of 24 |
| Frozen clock tree, placement, pins, outline | unchanged | n/a | held, no change | held, no change |
| RO writes behind a slow Comp, per 1,000 cycles | ECO 1: >= 900 with RO_ENABLE set | n/a | 955 set, 295 clear | 955 set, 295 clear |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.47% lines, 99.25% branches; 28 of 30, 19 of 20 | 99.48% lines, 99.25% branches; 28 of 30, 19 of 20 | 99.48% lines, 99.25% branches; 28 of 30, 19 of 20 |

The read-rate requirement is one line per cycle while the fabric read
latency stays within the tracker entry count. Each read holds its tracker
entry for about L + 4 cycles, so the design reaches one line per cycle only
up to L = TRACKER_ENTRIES - 4, and even a hold of L + 2 cycles, with one
register at each CHI port, would stay below 950 at L = TRACKER_ENTRIES for
every entry count below 38 (interface specification, section 8;
specification, section 9.9; design review, DR-07). The records of every
run are in `runs/`; `runs/r34_r36_core_reset_slots.rst` gives the defects,
the layouts on the way and release 2.1 beside release 2.2, and
`runs/r38_r40_release22_measured.rst` the sign-offs of release 2.2 with the
read figures judged by goals.

## Open items

`tb/pending`, the bench's pending list, holds the items that the sign-off
judges and the design misses, and one row of the project's own:

- Reads at a fabric read latency equal to the tracker entry count, judged
  by six goals of the sign-off: `bench_rd_lines_per_kcycle` (4 KB reads,
  896 lines per 1,000 cycles against 950), `bench_rd64_lines_per_kcycle`
  (back-to-back 64-byte reads, 896), `bench_rd_mps_min_lines_per_kcycle`
  (the least of MPS 1, 2 and 4 KB, 896), `bench_phase_min_rd_lines_per_kcycle`
  (the least over the `clk_core` phases, 889),
  `bench_phases_rd_lines_per_kcycle_at_entries` (the phases run's reads
  after the phases, 889 against 990) and `mixed_share_of_bound` (871 mixed
  lines against the bound of 921, 0.946 against 0.99). The same on every
  revision. The runs that print them pass, since each read rate stays within
  the tracker's own bound.
- The register-file clock pins do not keep their release 2.0 arrival
  within a few ps: on the base they move by -18.6 to +15.5 ps at SS (median
  +0.4 ps, 12 of 36 within 5 ps) and by -13.1 to +10.3 ps at FF (median
  +0.9 ps, 22 within 5 ps). The tree is built again on each new placement.
  The project's clock check passes (skew at most 72.0 ps against 100 ps),
  and the hold cells on macro inputs are 1,524 against 2,071 in release 2.0.

- Known weaknesses, none of them failing a check:
  - The workload power, 100.3 mW on every revision, is an estimate: the
    register files' views are typical only and charge one flat energy per
    clock edge (design review, DR-53), and the activity comes from a run
    without cell delays, so glitch power is left out.
  - A read that stops at the queue head after 16 lines lets later posted
    TLPs pass the rest of it, so a write to a line that the read has not
    yet reached may be seen by it. The interface specification, section
    6.4, states when the order is free; the bench judges that condition
    while a CfgRd0 owes its completion, and no run holds both side entries
    through COMPLETER_ID changes.
  - The bench cannot tell a gated read port from an ungated one. Assertions
    at the four consumers of read data hold that each uses its data only in
    the cycle after its own port's enable, and a fault case that drops one
    read enable fails the bench on one of them, but no cover counts were
    collected, so how often each consumer's rule is exercised is not shown.
  - Hold at the fast corner has 8.0 ps of slack in the base, 8.0 ps in
    the ECO revisions, and hold rests on the register files' typical-only
    views.
  - Hold cells on D pins are 2,455 on the base, against 1,777 in release
    2.0 and 2,394 in release 2.1; twice as many short register paths as in
    release 2.0 cross to a later leaf of the rebuilt tree, and no single
    cause in the tree was found.
  - A home that sends a PCrdGrant with no RetryAck behind it keeps one
    tracker entry out of use until a core reset (interface specification,
    section 6.5).
  - A reset of `rst_core_n` while home nodes hold the port's transactions
    needs a mesh reset of those homes and their requesters, or an idle port
    with its link partner reset; the bridge cannot check this (DR-18, DR-27).
  - A new read could take the fast path while an older write was due for a
    cancel, for a cycle or two after a retried write's resend got its DBID,
    in every release before 2.0. The bench saw it only as a read issued one
    cycle ahead of an older one in random runs; the cancel case itself is
    closed by reasoning and the assertion `a_fast_read_after_writes`, and no
    directed bench case reaches it.
  - The age-order check of the bench does not judge, as the older party,
    reads that may have waited in the non-posted queue, same-line reads that
    the pins cannot tell apart, cancelled writes waiting to issue again, or
    requests left from before a PCIe reset.
  - The faults check sees both new pick faults fail the order run first on
    the RTL's own assertion `a_late_oldest`; with assertions off, the bench's
    own checks catch both (the bound, the REQ and data order, the age-order
    check).
  - With a two-buffer home under REQ credit pressure, writes reach 31 lines
    per 1,000 cycles, against 59 with the release 1.1 tracker in the same
    case. Retries and WriteDataCancel bound both; the figure is recorded,
    with no limit.
  - Until release 2.0 the ECO model runs did not run: two hunks of the
    message model's ECO patch had not applied since the early grants went
    into the model, and continuous integration does not run the models. The
    patch is rebased and every model run passes or fails as it must.
  - Surviving mutants of the sign-off's draw, without a difference at the
    ports: the write buffer's lane enable forced on for a lane with no byte
    enabled (in both groups), which writes the macro with an all-clear mask,
    and an inverted clock on one completion descriptor row's clock gate,
    which writes the row half a cycle early. No row is read into the head in
    the cycle it is written, so that mutant is equivalent by an argument from
    the RTL (run R09's record), not by a proof. The rotation-select survivor
    of earlier releases is gone with the rotation.
  - An extra draw with `--seed 2` (not the sign-off's) caught its two
    mutants in the new picks but left 9 survivors elsewhere, below the
    control bar. Bench checks added after release 2.0 catch five of them
    (the COMPLETER_ID byte merge, a NODE_ID settings bit, the fill pointer's
    error-flag enable, bit 13 of the poisoned-write count and the PCIe link
    control's lost-traffic term, by a second core reset during the first
    one's wait). That draw then passes with 28 of 30 and 18 of 20, and the
    sign-off's own draw is unchanged. Four survive, each argued from the RTL
    to change no port, not proved: the fill pointer's reset value (cleared
    before the PCIe side can read it), a free-pointer select bit (matters
    only with 62 or more write slots in use, and at most 53 were seen), the
    link control's quiet-cycle count (never reaches a wrap) and the split
    engine's end-of-packet flag on a lost cut (rewritten before it is read
    again). These bench checks were not part of the release run.
  - The testbench sends DBIDResp only to TxnIDs that name no entry, so a
    tracker that let an entry in the wrong state take a DBIDResp passes it,
    and the sign-off's fault and mutant checks judge by the testbench alone.
    The response state case (`check-response-state`) covers it: each of its
    six runs fails on a copy of the RTL with every entry in flight and every
    write without a DBID taking a DBIDResp. Three of them fail first on the
    STRAY_RESPONSES count and three first on write data sent to a DBID the
    home never gave. The case times its responses from the home model's own
    queues, and an entry never used since reset, whose write flag has no
    reset, is not aimed at.
  - The DEF-based scan tracers of the floorplan check and the ECO stages
    followed only BUF, INV and HB cells until this release; timing repair
    may also put a CKINVDC cell on a scan link (one on the base).
- Review findings and the runs that cover them are in `doc/design_review.rst`.

## Building

Every result is rebuilt from the committed files and the installed tools.
`build/` holds all output and may be a link to a cache folder.

| Target | Result |
|---|---|
| `make bench` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make model` | Protocol models (needs the rumur package) |
| `make synth` | Synthesized netlist and reports by unit |
| `make place` | Floorplan, power grid, scan and placement, with a picture |
| `make final gds` | Clock tree, routing, fill, final DEF, netlist and GDS |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF, SDC and GDS of the base and the revision with both ECOs, in `build/handoff/REVISION` |
| `make signoff` | Every revision to GDS, the whole sign-off of the base, ECO 1 and both ECOs, then the project's own checks on each |
| `make ci` | The checks run on every landing (the test command) |
| `make eco1`, `make eco` | ECO revision (ECO 1, both ECOs): patched sources, synthesized netlist, the generated edits (`scripts/eco_patch.py`) and the ECO layout on the routed database before it, to GDS |
| `make equiv-eco1`, `make equiv-eco` | Equivalence of an ECO revision's final netlist with its patched RTL |
| `make handoff-eco1`, `make handoff-eco` | Hand-off views of an ECO revision |
| `make hold-report` | Hold cells of a final DEF by the pin they feed, against 6,000 and 1,500 on SI pins (`REVISION=` as for the checks) |
| `make hold-paths` | Clock arrivals and hold constraints of the hold paths behind the hold cells, at FF |
| `make check-core-reset`, `make check-read-rate` | The core reset cases and the read rate at 35 and 64 tracker entries, in the simulator (`REVISION=` as for the checks) |
| `make check-response-state` | DBIDResp and CompDBIDResp sent to tracker entries in states that do not expect them, at 35 and 64 entries, in the simulator (`REVISION=` as for the checks) |
| `make scan-table` | The integration notes' chain table, from the scan trace of the base's final netlist |

The project's own checks are `check-floorplan`, `check-resets`, `check-link`,
`check-xprop`, `check-scan`, `check-clocks`, `check-handoff`, the core reset,
read rate and response state cases (`check-core-reset`, `check-read-rate`,
`check-response-state`), the hold-cell
report (`hold-report`) and the equivalence of the final netlist
(`equiv-final`); each has a `-bad` target that shows it failing on a bad
input (`check-hold-report-bad` for the report), except the equivalence
check. On the base, the scan check and the
floorplan check's scan items read the final netlist and DEF. With
`REVISION=eco1` or `REVISION=eco` they judge that ECO revision (details in
`tools/README.rst`).

A release is signed off in two steps, because sign-off compares a release
run's figures with `runs/signoff.csv` and does not write that file in the
same run. First the figures are recorded on the layouts to be released,
with `signoff run CONFIG --record` (whole, or `--only` the checks that give
the recorded figures), and the file is committed. Then `make signoff
SIGNOFF_ARGS=--release` in a fresh clone with an empty `build/` rebuilds
every revision and signs each off whole with `--release`, which fails on
any open item and on any figure more than 2% from the record.

The test command is `make ci`.

The project needs the installed `signoff` command, which is its sign-off and
is never copied or wrapped here, and the team's synthesis, layout, simulation
and equivalence tools. Their versions, and which tool runs each step, are in
`tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and sizes
- `doc/interface.rst`: ports, registers and outcomes, enough to verify from
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/protocol_models.rst`: the message and tracker pipeline models
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
