==================================
Orcasta-IOB Integration Notes
==================================

Orcasta-IOB is one inbound bridge slice between a PCIe 5.0 x16 root port
controller and one request-node port of the coherent mesh. Each root port
of the SoC has its own slice. The slice is one flat hard block in ASAP7, with
the controller abutted on its west edge and the CHI port on its east edge,
reaching the mesh crosspoint across a channel. These notes give what the chip
integrator needs. The ports and registers are specified in the Orcasta-IOB
Interface Specification, and the design in the Orcasta-IOB Specification.


1. Clocks and resets
====================

1.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous to each other,
and every crossing is inside the block.

============= ============= ============================================
Clock         Frequency     Source
============= ============= ============================================
``clk_pcie``  1.0 GHz       Controller transaction-layer clock
``clk_core``  1.0 GHz       Mesh clock of the crosspoint that the port joins
============= ============= ============================================

In scan shift both clock pins are driven at 100 MHz. Each clock has its own
tree inside the block, rooted at its pin.

1.2 Resets
----------

``rst_pcie_n`` and ``rst_core_n`` are active low, may be asserted at any time
and are synchronized inside the block. Each must be held low for at least 4
cycles of its own clock. Both clocks must run while either reset is held,
because the synchronizers and the link control's record of the other side
have no reset and settle only from their clocks. A simulation that starts
from unknown values relies on this as well. The following rules apply:

* ``rst_core_n`` is the reset of the mesh port, and no fabric transaction of
  the port may outlive it. The bridge keeps no record across the reset. A home
  node that still owed CompData would answer a new request that took the same
  TxnID, and one that had sent DBIDResp would wait for data that never comes.
  Resetting the CHI link partner (the crosspoint) alone is therefore not
  enough. ``rst_core_n`` may be asserted in one of two ways:

  * As part of a mesh reset that also resets every home node, mesh buffer and
    requester that can hold a transaction in those home nodes, with the mesh
    clear before ``rst_core_n`` is released. Resetting the home nodes while
    other requesters keep running would leave their transactions without an
    answer.
  * For this port alone, only while the port is idle, that is once
    ``chi_link_txsactive`` has been low for longer than the home nodes' longest
    response time, and together with a reset of its CHI link partner. The
    partner's reset returns the L-credits that the bridge holds, which the
    bridge does not hand back before it resets.
* ``rst_pcie_n`` belongs with the controller's transaction layer. No completion
  starts for a request accepted before it. Posted writes that reached the
  bridge's tracker are still written, in order, so the writes performed are
  always the oldest ones.
* Each reset reaches the logic of its domain on the third clock edge after it
  falls, through two synchronizer stages and two clocked stages. Transfers on
  the first three edges are taken as before the reset.
* The two resets may be asserted and released independently of each other.

After both resets are released, ``pcie_rx_ready`` rises about 22 ``clk_pcie``
cycles later. After a reset of one domain alone, it rises again once the other
domain has drained or aborted its outstanding work, about 22 to 24 cycles
after that. The Orcasta-IOB Specification, section 6.2, lists every case.

1.3 Each reset alone
--------------------

The outcome at the ports of each reset alone is summarized below. The exact
rules are in the interface specification, section 7.

=================== ========================================== ==========================================
Port                ``rst_pcie_n`` alone                       ``rst_core_n`` alone
=================== ========================================== ==========================================
``pcie_rx_ready``   Low during the reset and the core drain    Low within 8 cycles. Rises once every
                                                               owed completion is formed, at the latest
                                                               32 cycles after the later of the release
                                                               and the last owed completion's transfer
``pcie_cpl_*``      No completion for earlier requests         Reads end with SC or Completer Abort,
                                                               configuration and UR as usual
CHI channels        Writes in the tracker and issued reads     Outputs low, link in STOP, credits zero,
                    finish, unissued reads never appear        then activated again
Registers           Reset values, windows disabled             Kept
Error counters      PCIe-side counters cleared                 Core-side counters cleared
=================== ========================================== ==========================================


2. Configuration
================

2.1 Sequence
------------

The registers are written in-band by CfgWr0 requests on the inbound stream and
read by CfgRd0. After a reset of the PCIe domain every window is disabled, so
the following sequence is run before memory traffic:

1. Wait for ``pcie_rx_ready`` and ``pcie_rx_np_ready``, and read ID to check
   for 0x10B10E1B.
2. Write COMPLETER_ID with the Requester ID that completions must carry.
3. Write CONTROL with NODE_ID, the slice's request-node ID in the mesh, and
   with MPS, the Max_Payload_Size programmed for the link.
4. For each window used, write WIN_BASE, WIN_LIMIT and WIN_OFFSET, and then
   WIN_CONTROL with TARGET_NODE and ENABLE set.

A window is changed by clearing its ENABLE, rewriting it and setting ENABLE
again, so that no request matches a half-written window. Configuration takes
effect in stream order for every request accepted after it. A CfgWr0 is a
non-posted request, and the controller lets posted writes pass it while it
waits for ``pcie_rx_np_ready``. Memory traffic that depends on a configuration
write must therefore wait for that write's completion, as PCIe software does.

2.2 Settings that need an idle bridge
-------------------------------------

NODE_ID crosses to the core domain through a synchronizer. It may be changed
only while no request is outstanding, which is while ``chi_link_txsactive`` is
low and every completion has been sent. MPS may be changed only while no
memory read is outstanding. A read that waits in the non-posted queue counts
as outstanding. RO_ENABLE reads as zero and ignores writes in the base
revision. In the revision with both ECOs it is writable at any time, and
writes that change it while traffic is in flight have the outcome that the
Orcasta-IOB Interface Specification, section 5.2, gives.


3. CHI link partner
===================

The partner must follow the link layer and link handshake of the AMBA CHI
Architecture Specification Issue E. It must grant L-credits for REQ and
TXDAT, up to 15 each. The bridge grants 15 credits on each of RXRSP and RXDAT
when the partner activates the RX link, and returns each credit about 2 cycles
after the flit that used it reaches the pins. The partner sustains one flit a
cycle on a receive channel while its own part of the credit loop is at most
13 cycles. Full-rate writes assume that the home nodes answer with
CompDBIDResp. With separate DBIDResp and Comp, writes run at about one line
every two cycles, and the bench measures 501 lines per 1,000 cycles.

In the revision with both ECOs (the ECO revision), ReadOnce and WriteUniquePtl
also go out with MemAttr 0101, which is Normal cacheable with EWA and no
allocation (section 4). The home nodes must accept it, and the allocation
policy relies on the last-level cache not allocating such a line.


4. Controller
=============

The controller drives the inbound stream and takes the completion stream, as
the interface specification states. The following rules apply at the
boundary:

* ``pcie_rx_ready`` comes from a flip-flop and is backed by a skid buffer, so
  the controller may react to it one cycle late.
* ``pcie_cpl_ready`` is used in the same cycle and must therefore arrive within
  its 350 ps budget.
* ``pcie_rx_np_ready`` is the bridge's non-posted flow control. The controller
  must start a non-posted TLP only on an edge where it is high, and must let
  posted TLPs pass a non-posted TLP that waits for it. Controllers offer this
  as a non-posted request gate on their receive interface. With it,
  ``pcie_cpl_ready`` may wait on anything, including the controller's own
  posted traffic towards the link, because completion resources hold up only
  non-posted TLPs.
* TLPs with Fmt 1xx (prefixes and reserved encodings) or a TLP digest must
  not be passed on the inbound stream.

In the ECO revision a snoopable request allocates in the last-level cache only
when its TLP carries a TPH hint, and every other snoopable request is sent
without allocation (Orcasta-IOB Interface Specification, section 2.5). The
controller must therefore pass TH of every memory request to
``pcie_rx_hdr[16]`` as it arrived from the link. A device whose DMA should
allocate must have TPH enabled in its TPH Requester capability. PH and the
Steering Tag are not used. The base revision ignores TH and allocates every
snoopable request.


5. Outline and pins
===================

5.1 Outline
-----------

The block is a rectangle of 137.808 um by 219.510 um (30,250.2 um2), with its
long edges west and east. The core lies 1.08 um inside the die on every side
and measures 135.648 um by 217.350 um (805 rows of 2,512 sites). The outline
is derived from the released netlist at 48% starting utilization and a
height of about 1.6 times the width, and is kept for the ECO revisions
(Orcasta-IOB Specification, section 10.1). Release 1.0 had a smaller
outline, 133.596 um by 212.760 um (28,424 um2).

5.2 Pins
--------

The pins are placed by interface as listed below. Positions on the west and
east edges are measured from the south edge of the die, and those on the
north and south edges from its west edge. The figures are read from the
final layout of release 2.0; the ECO revisions keep every pin in place. The
pin placer orders the bus pins within their ranges by the placement, so a
bus pin's own position changes from release to release and must be taken
from the release's LEF abstract. The ranges moved by up to 1.1 um from
release 1.1.

================================================== ========== ====================================
Ports                                              Edge       Position
================================================== ========== ====================================
``pcie_rx_*``                                      West       y = 111.8 to 216.7 um
``pcie_cpl_*``                                     West       y = 2.2 to 104.4 um
``clk_pcie``, ``rst_pcie_n``                       West       y = 109.740 and 108.732 um
``chi_txdat_*``                                    East       y = 125.6 to 199.1 um
``chi_req_*``, ``chi_rxrsp_*``, ``chi_link_*``     East       y = 94.0 to 125.5 um
``clk_core``, ``rst_core_n``                       East       y = 109.740 and 108.732 um
``chi_rxdat_*``                                    East       y = 2.0 to 93.9 um
``scan_in[i]``, ``scan_en``                        North      x = 5.34 to 132.49 um; ``scan_en`` at 68.892 um
``scan_out[i]``, ``test_mode``                     South      x = 5.34 to 132.49 um; ``test_mode`` at 68.892 um
================================================== ========== ====================================

The bus pins are on M4 and M6 on the west and east edges. The clock and reset
pins are on M4, and the scan and test pins on M5. ``scan_in[i]`` and
``scan_out[i]`` are spaced evenly from west to east, with ``scan_out[i]``
directly below ``scan_in[i]``. The supply pins are the 25 M9 straps of the
block's power mesh, each 1.6 um wide and running from y = 1.071 to 218.439
um: 12 for VDD, at x = 8.48 to 127.28 um (left edges) on a 10.8 um pitch,
and 13 for VSS, at x = 5.68 to 135.28 um on the same pitch. Signals use M2
to M7 inside the block, and M8 and M9 carry power.


6. Timing budgets
=================

The port budgets below are the input and output delays that the block's
constraints assume, in a 1.0 ns period. Inputs are assumed driven by a
BUFx4 cell of the kit, and outputs to load 4 fF at the controller and 10 fF on
the CHI port.

=============================== ========== ============================================================
Ports                           Budget     Notes
=============================== ========== ============================================================
``pcie_*`` except ready         350 ps     Abutted controller, external delay in each direction
``pcie_cpl_ready``              350 ps     The block uses the remaining 650 ps combinationally
``chi_*``                       500 ps     Channel to the mesh crosspoint
Scan and test ports, ``func``   500 ps     ``scan_en`` and ``test_mode`` are static in ``func``
Every port, ``shift``           2 ns       100 MHz shift
=============================== ========== ============================================================

Every other output leaves a flip-flop and every other input enters one
through at most a buffer, so no other path through the block is
combinational.


7. Test
=======

The block has full scan with 16 chains that never mix clocks. Ten chains are
on ``clk_pcie`` and six on ``clk_core``. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and the chains of a clock take their ports west to east in
the order of the mean x position of their flip-flops, so the clocks do not
take contiguous ranges of ``scan_in``. The chains are stitched on the built
clock tree, so their order follows the tree's leaves rather than a stripe of
the die. The chains of the release 2.2 base (run R38), as traced in its
final netlist, are listed below. An inverting chain shifts out the
complement of what it shifted in. The ECO revisions add one flop to a
shortest chain of its clock, between two of its flops. A new layout can
change the order, so the test program takes it from the handed-off netlist
of its revision.

.. include:: generated/scan_chains.rst

The first stages of the synchronizers and the two asynchronously reset stages
of each reset synchronizer are not on any chain. The modes are set as follows.

============== ============ ============= ========================================
Mode           ``scan_en``  ``test_mode`` Use
============== ============ ============= ========================================
Functional     0            0             Normal operation
Shift          1            1             Chains shift at 100 MHz on both clocks
Capture        0            1             Resets follow their ports directly
============== ============ ============= ========================================

In test mode the resets bypass their synchronizers. Every clock gate is open
while ``scan_en`` or ``test_mode`` is high.


8. Power
========

The block's static IR drop limit is 2% per rail, counting 3 mW for each of the
18 macros. This is the block's own share. The drop of the chip grid up to the
block's M9 supply pins adds to it and must be budgeted at the chip level.

The workload power of release 2.2 is 100.3 mW on the base and on each ECO
revision (runs R38 to R40), against 101.3 mW in release 2.1 and 172.4 mW in
release 2.0: 46.3 mW in the instances, of which 27.8 mW in the register
files' views, and 54 mW for the 18 register files at 3 mW each. The static
IR drop of that workload is 0.76% (5.3 mV) at worst on either rail, against
the limit of 2%. Each register-file clock pin is clocked only in cycles in
which its port reads or writes (specification, sections 4.3 and 8.5). The
register files' views are typical only and charge one flat energy per clock
edge, so the power figure is an estimate, not a measurement of a
characterized macro, and a chip power budget should carry the register
files' own figures once they exist. The power at a workload with busier
ports rises by up to 2.69 mW for each port that is busy in every cycle.


9. Hand-off views
=================

Each revision is handed off as the views listed below, built by ``make
handoff`` into ``build/handoff/base`` for the base revision,
``build/handoff/eco1`` for ECO 1 alone and ``build/handoff/eco`` for the
revision with both ECOs. ``make check-handoff`` (with ``REVISION=eco1`` or
``REVISION=eco`` for an ECO revision) holds each set to itself and to its
routed layout: pins and directions against the netlist's ports, the
abstract's size against the die, both timing views against the ports, the
fast view's clock-to-output below the slow one's, both modes' clocks in the
SDC files, and the GDS's top cell and size. The three revisions have the
same outline, pins, power grid and clock tree, so a chip that integrates the
base can take either ECO revision's views in its place. Each timing view is
written in a session of its own with one corner loaded, because with both
loaded the fast view takes the slow clock-to-output.

=============== ==============================================================
View            Content
=============== ==============================================================
GDS             Merged layout of the block with its macros
LEF             Abstract with pins, obstructions and supply pins
Liberty         Timing model of the block at the SS and FF corners
Netlist         Routed Verilog netlist with scan chains stitched
SPEF            Extracted parasitics of the routed block
SDC             Constraints of the ``func`` and ``shift`` modes
=============== ==============================================================

The views of release 2.2 are those built for runs R38 to R40 and checked for
the base, ECO 1 and both ECOs; the LEF abstract is 137.808 um by 219.510 um,
as in release 2.0. The netlists
carry the chains of section 7, and the macro clock pins are driven by their
own clock gates.

The macro timing inside the Liberty views rests on typical-only macro models
derated by 10%, so those figures are estimates.
