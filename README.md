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

The picture is the routed base layout of release 2.0 (runs R22 and R25,
`make doc-picture`), with the routing dimmed and the PCIe and CHI ports
marked on the west and east edges. The spine holds the write-buffer macros
W0 to W7 (fakeregfile_64x64) in the north and the completion-buffer macros
C0 to C7 (fakeregfile_128x64) in the south, and the tracker payload macros
REQ and DAT (fakeregfile_64x64) stand in the east. The ECO revisions keep
this placement and add 263 cells (219 for ECO 1, 44 for ECO 2), resize 25
and move none.

## Releases

Each release is named by the commit that holds its record; the tags are
made here and are not part of a received copy.

| Release | Commit | Runs | Left open |
|---|---|---|---|
| 1.0 | d7d9cb4 | R13 to R15 (release run on 3990ab9) | floorplan utilization 51.14% of the outline of RTL freeze, against the floorplan check's 50% |
| 1.1 | 2807541 | R19 to R21 (release run on 1dff63f), with the record of R16 to R18 | nothing |
| 2.0 | b710482 | R25 to R27 (release run on b5661df), with the record of R22 to R24 | nothing |

Release 2.0 makes the tracker's REQ and TXDAT picks oldest first, so that
a ready request is never passed by a younger one (interface specification,
section 6.9; specification, section 10.2), and holds a new read behind a
write that is due for a cancel. Every revision carries both changes.

Release 1.0 stays buildable at its commit: a fresh clone of d7d9cb4 rebuilt
its base with `make final gds` on 8 threads to a final DEF byte for byte
that of R09 and R13. A sign-off of that commit would now fail its lock
comparison, because the locked die-area goal changed after it (from at most
28,424 to at most 30,262 um2). Release 1.1 stays buildable at its commit:
a fresh clone of 2807541 rebuilt its base with `make final gds` on 8
threads to the final DEF of R16 and R19 (MD5 d0b1d084...). Its record in
`runs/signoff.csv` is that of its own commit, so a release run of 2807541
compares against the figures of R16 to R18.

## Targets and results

Release 2.0 is signed off: its release run, runs R25 to R27, was `make
signoff` with `--release` in a fresh clone of commit b5661df with an empty
`build/`. It rebuilt every revision (the same final DEFs as the layouts of
the record runs R22 to R24) and gave **SIGNOFF PASS** with `--release` for
the base (R25), ECO 1 alone (R26) and the revision with both ECOs (R27),
30 checks passed in each, with the lock compared and every figure within 2% of the record.
The project's own checks then passed on all three layouts: floorplan
(48.34% at the floorplan, the outline, a scan-enable fanout of at most 32),
reset paths, four-state reset, scan shift of all 16 chains, clocks, the
equivalence of each final netlist with its RTL, the link handshake and the
hand-off views of the base, ECO 1 and both ECOs. `signoff/pending` is
empty. The run took 2 h 25 min, with 8 threads for the layouts and 12 for the
sign-off runs, and a largest single process of 12.1 GB. The commit named for release 2.0 differs from
b5661df only in documents and run records.

| Target | Specified | Base (R25) | ECO 1 (R26) | Both ECOs (R27) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps, both clocks | slack >= 0 | +89.3 ps func, +313.5 ps shift | +33.1 ps func, +313.3 ps shift | +33.1 ps func, +313.3 ps shift |
| Hold, FF, 10 ps | slack >= 0 | +6.9 ps | +6.9 ps | +7.0 ps |
| Clock insertion, skew |  | 196 ps, 39.8 ps | 196 ps, 39.8 ps | 196 ps, 39.8 ps |
| Write lines per 1,000 cycles | >= 950 | 1,000 | 1,000 | 1,000 |
| Read lines per 1,000 cycles (4 KB reads) | >= 950 | 1,000 | 1,000 | 1,000 |
| Back-to-back 64-byte reads at L = 31 | >= 950 | 1,000 | 1,000 | 1,000 |
| Mixed reads and writes, write latency 8 | 128,000 / (131 + 8) = 921 (spec. 9.12) | 921 | 921 | 921 |
| Read header to first REQ flit | <= 11 cycles | 8 | 8 | 8 |
| Ready read's REQ with one REQ credit every 8 cycles, younger writes arriving | first credit + 4 cycles (interface spec. 6.9) | 8 cycles after its Comp, bound 8 | as the base | as the base |
| Static IR drop, 3 mW per macro | <= 2% per rail | 1.53% (10.7 mV) | 1.53% (10.7 mV) | 1.53% (10.7 mV) |
| Power, workload |  | 172.4 mW | 172.4 mW | 172.4 mW |
| DRC, LVS | no class beyond a stock block's | 0 new markers, LVS clean | 0 new markers, LVS clean | 0 new markers, LVS clean |
| Die area | <= 30,262 um2 | 30,250 um2 | 30,250 um2 | 30,250 um2 |
| Utilization at the floorplan | 48% (own check: 47 to 50%) | 48.34% | as the base | as the base |
| Cells | about 52,000 (estimate) | 59,246 synthesized, 80,207 routed | 60,095 synthesized, 80,426 routed | 60,437 synthesized, 80,470 routed |
| ECO cells added, resized, moved | <= 400 over both ECOs | n/a | 219, 25, 0 | 263, 25, 0 (288) |
| SLVT share of cells | <= 25% | 2.7% routed, 1.8% synthesized | 2.9% routed, 2.6% synthesized | 2.9% routed, 3.4% synthesized |
| Equivalence with the RTL | proved | proved (sign-off and own check) | proved against the patched RTL | proved against the patched RTL |
| Frozen clock tree, placement, pins, outline | unchanged | n/a | held, no change | held, no change |
| RO writes behind a slow Comp, per 1,000 cycles | ECO 1: >= 900 with RO_ENABLE set | n/a | 955 set, 295 clear | 955 set, 295 clear |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.5% and 99.2%; 28 and 19 | 99.5% and 99.2%; 28 and 19 | 99.5% and 99.2%; 28 and 19 |

The records of every run are in `runs/`; `runs/r22_r27_release20.rst` gives
release 1.1 beside release 2.0, the base's hold buffers by type and the
worst paths of each revision.

## Open items

`signoff/pending` is empty: no check of the sign-off or of the project's
own is open. Each run stands in `runs/runs.rst`. Below are the figures that
are held to a derived bound and the known weaknesses:

- The mixed read and write figure is 921 lines per 1,000 cycles. The review's
  950 (DR-09) is above the bound that the ordering rule "a read waits for the
  Comp of older writes" sets at the bench's write latency of 8 cycles,
  128,000 / (131 + 8) = 921 (specification, section 9.12), so the bench holds
  the figure to that bound, and DR-09's own fault has its own check.
- Known weaknesses, none of them failing a check:
  - Hold at the fast corner has 6.9 ps of slack in the base and ECO 1 and
    7.0 ps with both ECOs, and both hold and the static drop rest on the
    register files' typical-only views.
  - The floorplan check judges the base on its placed layout, so a change
    to the scan_en tree after placement shows only in the ECO layouts'
    check, which read the final layout. The tree's buffers are held from
    placement on.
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

The project's own checks are `check-floorplan`, `check-resets`, `check-link`,
`check-xprop`, `check-scan`, `check-clocks`, `check-handoff` and the
equivalence of the final netlist (`equiv-final`); each has a `-bad` target
that shows it failing on a bad input, except the equivalence check. With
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
