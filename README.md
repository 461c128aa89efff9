# Orcasta-IOB

Orcasta-IOB is one inbound bridge slice between a PCIe 5.0 x16 controller and
the coherent mesh of a server SoC. It takes TLPs from the controller's
transaction layer on a 512-bit stream, cuts them into 64-byte line requests,
keeps PCIe producer-consumer order and same-line hazards, and issues the lines
on an AMBA CHI request-node port. Read data returns as in-order completions.
The block is built in ASAP7 at 1.0 GHz as one flat level of about 58,000 cells
and 18 register-file macros. Two functional ECOs follow on the routed base:
Relaxed Ordering for posted writes behind a configuration bit (ECO 1), and
allocation of snoopable lines only with a TPH hint (ECO 2).

![Routed layout](doc/images/layout.png)

The picture is the routed base layout of release 2.1 (runs R28 and R31,
`make doc-picture`), with the routing dimmed and the PCIe and CHI ports
marked on the west and east edges. The spine holds the write-buffer macros
W0 to W7 (fakeregfile_64x64) in the north and the completion-buffer macros
C0 to C7 (fakeregfile_128x64) in the south, and the tracker payload macros
REQ and DAT (fakeregfile_64x64) stand in the east. The ECO revisions keep
this placement and add 256 cells (207 for ECO 1, 49 for ECO 2), resize and
move none.

## Releases

Each release is named by the commit that holds its record; the tags are
made here and are not part of a received copy.

| Release | Commit | Runs | Left open |
|---|---|---|---|
| 1.0 | d7d9cb4 | R13 to R15 (release run on 3990ab9) | floorplan utilization 51.14% of the outline of RTL freeze, against the floorplan check's 50% |
| 1.1 | 2807541 | R19 to R21 (release run on 1dff63f), with the record of R16 to R18 | nothing |
| 2.0 | b710482 | R25 to R27 (release run on b5661df), with the record of R22 to R24 | nothing |
| 2.1 | 92e14d2 (tag v2.1) | R31 to R33 (release run on 08f2ce9), with the record of R28 to R30 | the register-file clock pins' arrival against release 2.0 (`signoff/pending`) |

Release 2.1 gates each of the 36 register-file clock pins by its port's own
enable, so that a pin sees an edge only in a cycle in which its port reads
or writes (specification, sections 4.3 and 8.5), and stitches the scan
chains again on the built clock tree, so that a hop between two flops stays
on one leaf net or is judged by its fast-corner hold slack (specification,
section 7). Release 2.0 made the tracker's REQ and TXDAT picks oldest first
(interface specification, section 6.9; specification, section 10.2). Every
revision carries these changes.

Release 1.0 stays buildable at its commit: a fresh clone of d7d9cb4 rebuilt
its base with `make final gds` on 8 threads to a final DEF byte for byte
that of R09 and R13. A sign-off of that commit would now fail its lock
comparison, because the locked die-area goal changed after it (from at most
28,424 to at most 30,262 um2). Release 1.1 stays buildable at its commit:
a fresh clone of 2807541 rebuilt its base with `make final gds` on 8
threads to the final DEF of R16 and R19 (MD5 d0b1d084...). Release 2.0
stays buildable at its commit: a fresh clone of b710482 rebuilt its base,
ECO 1 and both ECOs with `make final eco1 eco` on 8 threads to the final
DEFs of R25 to R27 byte for byte (MD5 12ace7c0..., 86090961...,
885b27f4...). Each release's record in `runs/signoff.csv` is that of its
own commit, so a release run of an older commit compares against its own
figures.

## Targets and results

Release 2.1 is signed off: its release run was `make signoff` with
`--release` in a fresh clone of commit 08f2ce9 with an empty `build/`. It
rebuilt every revision (the same final DEFs as the record runs R28 to R30)
and gave **SIGNOFF PASS** with `--release` for the base (R31) and ECO 1
alone (R32), 30 checks passed in each, with the lock compared and every
figure within 2% of the record. Its timing audit took 52 minutes a
revision, so its sign-off of the revision with both ECOs would have ended
after the time set for landing, and the run was stopped there. A second
fresh clone of the same commit, with an empty `build/` of its own, rebuilt
the same three layouts byte for byte, gave **SIGNOFF PASS** with
`--release` for the revision with both ECOs (R33), and ran the project's own
checks of the target on all three layouts, all passing: floorplan (48.17%
at the floorplan, the base's scan items on its final DEF, a scan-enable
fanout of at most 32), reset paths, four-state reset, scan shift of all 16
chains of each final netlist, clocks (every register-file clock pin behind
its own gate, skew at most 89.1 ps), the equivalence of each final netlist
with its RTL, the link handshake, the hand-off views and the hold-cell
report of the base, ECO 1 and both ECOs, and the bad cases of the base's
final-view checks. `signoff/pending` holds one row of the project's own
(below), which the sign-off does not judge. The commit named for release
2.1 differs from 08f2ce9 only in documents and run records.

| Target | Specified | Base (R31) | ECO 1 (R32) | Both ECOs (R33) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps, both clocks | slack >= 0 | +60.3 ps func, +197.8 ps shift | +51.4 ps func, +197.4 ps shift | +51.4 ps func, +197.4 ps shift |
| Hold, FF, 10 ps | slack >= 0 | +7.2 ps | +7.3 ps | +7.3 ps |
| Power, workload (estimate on the register files' typical-only views) | base <= 110 mW; each ECO revision >= 60 mW below its release 2.0 figure | 101.3 mW (172.4 in R25) | 101.3 mW (172.4 in R26) | 101.3 mW (172.4 in R27) |
| Hold cells in the final DEF (`make hold-report`) | <= 6,000, of which <= 1,500 on SI pins | 5,166, 346 on SI (13,575 and 9,316 in R25) | 5,167, 347 on SI | 5,169, 348 on SI |
| Cell area | base <= 12,400 um2 | 12,287.0 um2 (12,764.6 in R25) | 12,311.1 um2 | 12,316.1 um2 |
| Wire length | <= 1% above the revision's release 2.0 figure | 581,613 um, +0.38% | 586,231 um, +0.24% | 587,018 um, +0.23% |
| Register-file clock pins | release 2.0 arrival within a few ps at SS and FF | open: -20.2 to +26.4 ps at SS, -16.7 to +17.7 ps at FF | as the base | as the base |
| Clock insertion, skew (sign-off, SS) |  | 207 ps, 48.0 ps (196 ps, 39.8 ps in R25) | 207 ps, 48.0 ps | 207 ps, 48.0 ps |
| Clock skew, own check | <= 100 ps | 89.0 ps SS, 61.3 ps FF | 89.1 ps SS, 61.4 ps FF | 89.1 ps SS, 61.4 ps FF |
| Write lines per 1,000 cycles | >= 950 | 1,000 | 1,000 | 1,000 |
| Read lines per 1,000 cycles (4 KB reads) | >= 950 | 1,000 | 1,000 | 1,000 |
| Back-to-back 64-byte reads at L = 31 | >= 950 | 1,000 | 1,000 | 1,000 |
| Mixed reads and writes, write latency 8 | 128,000 / (131 + 8) = 921 (spec. 9.12) | 921 | 921 | 921 |
| Read header to first REQ flit | <= 11 cycles | 8 | 8 | 8 |
| Ready read's REQ with one REQ credit every 8 cycles, younger writes arriving | first credit + 4 cycles (interface spec. 6.9) | 8 cycles after its Comp, bound 8 | as the base | as the base |
| Static IR drop, 3 mW per macro | <= 2% per rail | 0.77% (5.4 mV) | 0.77% (5.4 mV) | 0.77% (5.4 mV) |
| DRC, LVS | no class beyond a stock block's | 0 new markers, LVS clean | 0 new markers, LVS clean | 0 new markers, LVS clean |
| Die area | <= 30,262 um2 | 30,250 um2 | 30,250 um2 | 30,250 um2 |
| Utilization at the floorplan | 48% (own check: 47 to 50%) | 48.17% | as the base | as the base |
| Cells | about 52,000 (estimate) | 58,324 synthesized, 71,009 routed | 60,346 synthesized, 71,216 routed | 60,469 synthesized, 71,265 routed |
| ECO cells added, resized, moved | <= 400 over both ECOs | n/a | 207, 0, 0 | 256, 0, 0 |
| SLVT share of cells | <= 25% | 2.9% routed, 2.0% synthesized | 3.1% routed, 2.3% synthesized | 3.1% routed, 2.6% synthesized |
| Equivalence with the RTL | proved | proved (sign-off and own check) | proved against the patched RTL | proved against the patched RTL |
| Frozen clock tree, placement, pins, outline | unchanged | n/a | held, no change | held, no change |
| RO writes behind a slow Comp, per 1,000 cycles | ECO 1: >= 900 with RO_ENABLE set | n/a | 955 set, 295 clear | 955 set, 295 clear |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.5% and 99.2%; 28 and 19 | 99.5% and 99.2%; 28 and 19 | 99.5% and 99.2%; 28 and 19 |

The power figure is the sign-off's, from its own simulation of the
workload, and counts each register file at the 3 mW of the specification
beside what its view charges. The views are typical only and charge one
flat energy per clock edge, so the figure and its saving are estimates on
those views, not measurements (specification, section 8.5). The records of
every run are in `runs/`; `runs/r28_r33_release21.rst` gives release 2.0
beside release 2.1, the hold-cell report of each revision before and after,
the hold paths behind the hold cells, the wire by net class and the worst
paths of each revision.

## Open items

`signoff/pending` holds one row, a target of the project's own that the
sign-off does not judge:

- The register-file clock pins do not keep their release 2.0 arrival
  within a few ps. On the base they move by -20.2 to +26.4 ps at SS (median
  +5.9 ps, 11 of 36 within 5 ps) and by -16.7 to +17.7 ps at FF (median
  +4.7 ps). Each gate's last stage is about 10 ps faster than the buffer it
  replaces, but the tree above it is rebuilt on the new placement and no
  tree of three brought every pin back: the builder's own slew aim, the
  45 ps aim of release 2.0's tree (released) and gates moved to the
  leaf-buffer net whose estimated arrival matched release 2.0's. The
  project's clock check passes (skew at most 89.0 ps against 100 ps), and
  the hold cells on macro inputs fell from 2,071 to 1,992.

Every check of the sign-off and every other own check passes. Each run
stands in `runs/runs.rst`. Below are the figures that are held to a derived
bound and the known weaknesses:

- The mixed read and write figure is 921 lines per 1,000 cycles. The review's
  950 (DR-09) is above the bound that the ordering rule "a read waits for the
  Comp of older writes" sets at the bench's write latency of 8 cycles,
  128,000 / (131 + 8) = 921 (specification, section 9.12), so the bench holds
  the figure to that bound, and DR-09's own fault has its own check.
- Known weaknesses, none of them failing a check:
  - The workload power, 101.3 mW on every revision, is an estimate: the
    register files' views are typical only and charge one flat energy per
    clock edge (design review, DR-53).
  - The bench cannot tell a gated read port from an ungated one. Assertions
    at the four consumers of read data hold that each uses its data only in
    the cycle after its own port's enable, and a fault case that drops one
    read enable fails the bench on one of them, but no cover counts were
    collected, so how often each consumer's rule is exercised is not shown.
  - Hold at the fast corner has 7.2 ps of slack in the base and 7.3 ps in
    the ECO revisions, and both hold and the static drop rest on the
    register files' typical-only views.
  - Hold cells on D pins rose from 1,777 to 2,394: the median skew on those
    paths is that of release 2.0 (18.2 ps against 19.4 ps), but twice as
    many short register paths cross to a later leaf of the rebuilt tree; no
    single cause in the tree was found. The median slack behind the hold
    cells is 24 to 36 ps against the 8 ps margin, since each is the
    smallest cell that clears it.
  - The revision with both ECOs keeps 4 hold cells without a load, left on
    nets that ECO 2 rewired; they draw leakage only.
  - The clock skew of the rebuilt tree is larger than release 2.0's (89.0
    against 71.7 ps at SS on clk_pcie), within the clock check's 100 ps.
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
| `make scan-table` | The integration notes' chain table, from the scan trace of the base's final netlist |

The project's own checks are `check-floorplan`, `check-resets`, `check-link`,
`check-xprop`, `check-scan`, `check-clocks`, `check-handoff`, the hold-cell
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
