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

The picture is the routed base layout of runs R09 and R13 (`make doc-picture`), with
the routing dimmed and the PCIe and CHI ports marked on the west and east
edges. The spine holds the write-buffer macros W0 to W7 (fakeregfile_64x64)
in the north and the completion-buffer macros C0 to C7 (fakeregfile_128x64)
in the south, and the tracker payload macros REQ and DAT (fakeregfile_64x64)
stand in the east. The ECO revisions keep this placement, add 220 cells
(171 for ECO 1, 49 for ECO 2) and move or resize none.

## Targets and results

Release 1.0 is tagged `v1.0`. Its release run, runs R13 to R15 on commit
3990ab9, rebuilt every revision with `make signoff` in a fresh clone with an
empty `build/`, and the whole sign-off with `--record` gave **SIGNOFF PASS**
for the base (R13), ECO 1 alone (R14) and the revision with both ECOs (R15).
Both ECO layouts are made on the base's routed database. The project's own
checks passed on all three layouts except the floorplan check's
utilization, which stays open (below). The statement of work counts the
design as signed off when every sign-off passes and the project's own checks
pass, so the design is not signed off in full, and the release is tagged
with that item open. The tagged commit differs from 3990ab9 only in
documents and run records.

| Target | Specified | Base (R13) | ECO 1 (R14) | Both ECOs (R15) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps, both clocks | slack >= 0 | +53.3 ps func, +114.3 ps shift | +41.8 ps func, +108.9 ps shift | +41.8 ps func, +106.4 ps shift |
| Hold, FF, 10 ps | slack >= 0 | +6.3 ps | +6.3 ps | +6.3 ps |
| Clock insertion, skew |  | 201 ps, 36 ps | 201 ps, 36 ps | 201 ps, 36 ps |
| Write lines per 1,000 cycles | >= 950 | 1,000 | 1,000 | 1,000 |
| Read lines per 1,000 cycles (4 KB reads) | >= 950 | 1,000 | 1,000 | 1,000 |
| Back-to-back 64-byte reads at L = 31 | >= 950 | 1,000 | 1,000 | 1,000 |
| Mixed reads and writes, write latency 8 | 128,000 / (131 + 8) = 921 (spec. 9.12) | 921 | 921 | 921 |
| Read header to first REQ flit | <= 11 cycles | 8 | 8 | 8 |
| Static IR drop, 3 mW per macro | <= 2% per rail | 1.63% (11.4 mV) | 1.63% (11.4 mV) | 1.63% (11.4 mV) |
| Power, workload |  | 172 mW | 172 mW | 172 mW |
| DRC, LVS | no class beyond a stock block's | 0 new markers, LVS clean | 0 new markers, LVS clean | 0 new markers, LVS clean |
| Die area | <= 28,424 um2 | 28,424 um2 | 28,424 um2 | 28,424 um2 |
| Cells | about 52,000 (estimate) | 58,769 synthesized, 80,752 routed | 58,320 synthesized, 80,923 routed | 58,480 synthesized, 80,972 routed |
| ECO cells added, resized, moved | <= 400 over both ECOs | n/a | 171, 0, 0 | 220, 0, 0 |
| SLVT share of cells | <= 25% | 1.9% routed, 1.8% synthesized | 1.9% routed | 1.9% routed |
| Equivalence with the RTL | proved | proved (sign-off and own check) | proved against the patched RTL | proved against the patched RTL |
| Frozen clock tree, placement, pins, outline | unchanged | n/a | held, 7 added sinks | held, 10 added sinks |
| RO writes behind a slow Comp, per 1,000 cycles | ECO 1: >= 900 with RO_ENABLE set | n/a | 955 set, 293 clear | 955 set, 293 clear |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.5% and 99.2%; 27 and 19 | 99.5% and 99.2%; 27 and 19 | 99.5% and 99.2%; 27 and 19 |

The base layout of R13 is byte for byte that of run R09 (commit 8e4c7da),
which first signed it off. Runs R10 and R11 signed off earlier ECO layouts
whose new scan flops overloaded one scan-enable leaf each. The records of
every run are in `runs/`.

## Open items

Every miss stands in `signoff/pending` with its figure, and each run in
`runs/runs.rst`. In short:

- The frozen core starts at 51.14% utilization at the floorplan, above the
  50% that the floorplan check allows. The outline was frozen at RTL freeze at
  48.01%, and the RTL changes since then add function that the statement of
  work requires: the non-posted queue (DR-16), the completion descriptors
  that let one-line reads run at one line per cycle (DR-22) and the early
  grant store in every tracker entry (DR-30). The netlist has 58,769
  synthesized cells, 13% over the planned 52,000, and the specification's
  planned size is now about 59,000. Three synthesis attempts on the same RTL
  did not bring it under 50%. Effort high and goal area each kept the same
  netlist, and a free register policy saved 0.6% of the area and missed the
  clock by 22 ps at the estimate. Allowing the sub-unit drives would save
  5.5% but missed the clock by 130 ps at the estimate, and they stay barred
  for M1 access. The die area is held at its limit of 28,424 um2, so the item
  stays open.
- The mixed read and write figure is 921 lines per 1,000 cycles. The review's
  950 (DR-09) is above the bound that the ordering rule "a read waits for the
  Comp of older writes" sets at the bench's write latency of 8 cycles,
  128,000 / (131 + 8) = 921 (specification, section 9.12), so the bench holds
  the figure to that bound, and DR-09's own fault has its own check.
- Known weaknesses, none of them failing a check:
  - Hold at the fast corner has 6.3 ps of slack, and both hold and the static
    drop rest on the register files' typical-only views.
  - A home that sends a PCrdGrant with no RetryAck behind it keeps one
    tracker entry out of use until a core reset (interface specification,
    section 6.5).
  - A reset of `rst_core_n` while home nodes hold the port's transactions
    needs a mesh reset of those homes and their requesters, or an idle port
    with its link partner reset; the bridge cannot check this (DR-18, DR-27).
  - Both rotating pickers of the tracker grant the lowest-numbered request,
    because the rotation register only ever holds the bits below the last
    grant. The mutant of its select therefore survives, and service among
    ready entries follows their index, not their age.
  - Surviving mutants without a difference at the ports: that rotation
    select, the write buffer's lane enable forced on for a lane with no byte
    enabled (in both groups), which writes the macro with an all-clear mask,
    and an inverted clock on one completion descriptor row's clock gate,
    which writes the row half a cycle early. No row is read into the head in
    the cycle it is written, so that mutant is equivalent by an argument from
    the RTL (run R09's record), not by a proof.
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
