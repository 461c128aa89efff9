=====================================
Orcasta-IOB Interface Specification
=====================================

Orcasta-IOB is one inbound bridge slice between the transaction layer of a
PCIe 5.0 x16 controller and a request-node port of an AMBA CHI mesh. Memory
reads and posted writes arrive as TLPs on a 512-bit stream in the ``clk_pcie``
domain. They are cut into 64-byte line requests and issued on the CHI port in
the ``clk_core`` domain, where PCIe producer-consumer order and same-line
hazards are kept. Read data returns from the mesh in any order and leaves as
in-order completions on a second 512-bit stream. Address windows and the
other settings are written by configuration requests on the inbound stream.

This document states what is seen at the ports and in the registers. The
design behind it is described in the Orcasta-IOB Specification. It covers
the base revision and the revision with both ECOs (the ECO revision).
Paragraphs headed *ECO revision*, and text that names it, state where the
revision with the ECOs differs, and everything else applies to both. The
revision with the Relaxed Ordering change alone behaves as the ECO revision
in sections 5 to 8, and as the base revision in section 2.5.


1. Ports
========

1.1 Conventions
---------------

Every handshake transfers on a rising edge of its clock at which valid and
ready are both high. Every output is driven from a flip-flop, and every input
is captured by a flip-flop, with the one exception of ``pcie_cpl_ready``
(section 3.1). Both clocks run at 1.0 GHz and are asynchronous to each other.
Widths are in bits.

1.2 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ===== ===== ========= =============================================
Name           Dir   Width Clock     Description
============== ===== ===== ========= =============================================
``clk_pcie``   in    1               Controller-side clock, 1.0 GHz
``rst_pcie_n`` in    1     async     Reset of the PCIe domain, active low
``clk_core``   in    1               Mesh-side clock, 1.0 GHz
``rst_core_n`` in    1     async     Reset of the core domain and CHI port, active low
``scan_en``    in    1     both      Scan shift enable
``test_mode``  in    1     static    Test mode, low in functional operation
``scan_in``    in    16    by chain  Scan chain inputs
``scan_out``   out   16    by chain  Scan chain outputs
============== ===== ===== ========= =============================================

Both resets are taken asynchronously into their synchronizers and reach the
logic of their domain synchronously, on the third edge of its clock after they
fall. They are released synchronously as well. Each must be held low for at least 4 cycles of its own clock, and
both clocks must run while either reset is held, because the flip-flops
behind it reset synchronously and the crossing synchronizers have no reset.

1.3 Inbound TLP stream
----------------------

The inbound stream carries requests from the controller to the bridge.

==================== ===== ===== ========== ==========================================
Name                 Dir   Width Clock      Description
==================== ===== ===== ========== ==========================================
``pcie_rx_valid``    in    1     clk_pcie   Beat valid
``pcie_rx_ready``    out   1     clk_pcie   Beat accepted on this edge if valid
``pcie_rx_np_ready`` out   1     clk_pcie   A non-posted TLP may start on this edge
``pcie_rx_sop``      in    1     clk_pcie   First beat of a TLP
``pcie_rx_eop``      in    1     clk_pcie   Last beat of a TLP
``pcie_rx_hdr``      in    128   clk_pcie   TLP header, valid on the sop beat
``pcie_rx_data``     in    512   clk_pcie   Payload, packed from byte 0
==================== ===== ===== ========== ==========================================

1.4 Completion stream
---------------------

The completion stream carries completions from the bridge to the controller.

================== ===== ===== ========== =========================================
Name               Dir   Width Clock      Description
================== ===== ===== ========== =========================================
``pcie_cpl_valid`` out   1     clk_pcie   Beat valid
``pcie_cpl_ready`` in    1     clk_pcie   Beat taken on this edge if valid
``pcie_cpl_sop``   out   1     clk_pcie   First beat of a completion
``pcie_cpl_eop``   out   1     clk_pcie   Last beat of a completion
``pcie_cpl_hdr``   out   128   clk_pcie   Completion header, valid on the sop beat
``pcie_cpl_data``  out   512   clk_pcie   Payload, address-aligned within the beat
================== ===== ===== ========== =========================================

1.5 CHI port
------------

The CHI port has four channels and the link control signals, all in the
``clk_core`` domain.

============================= ===== ===== ===============================================
Name                          Dir   Width Description
============================= ===== ===== ===============================================
``chi_req_flitpend``          out   1     REQ flit may follow in the next cycle
``chi_req_flitv``             out   1     REQ flit valid
``chi_req_flit``              out   145   REQ flit (section 4.1)
``chi_req_lcrdv``             in    1     One REQ L-credit granted to the bridge
``chi_txdat_flitpend``        out   1     TXDAT flit may follow in the next cycle
``chi_txdat_flitv``           out   1     TXDAT flit valid
``chi_txdat_flit``            out   657   DAT flit (section 4.3)
``chi_txdat_lcrdv``           in    1     One TXDAT L-credit granted to the bridge
``chi_rxdat_flitpend``        in    1     High in the cycle before each RXDAT flit
``chi_rxdat_flitv``           in    1     RXDAT flit valid
``chi_rxdat_flit``            in    657   DAT flit (section 4.3)
``chi_rxdat_lcrdv``           out   1     One RXDAT L-credit granted to the partner
``chi_rxrsp_flitpend``        in    1     High in the cycle before each RXRSP flit
``chi_rxrsp_flitv``           in    1     RXRSP flit valid
``chi_rxrsp_flit``            in    70    RSP flit (section 4.2)
``chi_rxrsp_lcrdv``           out   1     One RXRSP L-credit granted to the partner
``chi_link_txlinkactivereq``  out   1     TX link activation request
``chi_link_txlinkactiveack``  in    1     TX link activation acknowledge
``chi_link_rxlinkactivereq``  in    1     RX link activation request
``chi_link_rxlinkactiveack``  out   1     RX link activation acknowledge
``chi_link_txsactive``        out   1     Transactions outstanding
``chi_link_rxsactive``        in    1     Ignored
============================= ===== ===== ===============================================

The bridge sends no CompAck and has no TXRSP channel, and it receives no
snoops, so it has no RXSNP channel.


2. Inbound TLP stream
=====================

2.1 Beats
---------

A TLP is one or more beats, with ``pcie_rx_sop`` on the first and
``pcie_rx_eop`` on the last. The header is read on the sop beat only. The
payload starts on the sop beat and is packed from byte 0 whatever the address:
payload byte i is on beat i/64 at ``pcie_rx_data[8*(i%64)+7 : 8*(i%64)]``. A TLP
with payload has ceil(Length*4/64) beats. A TLP without payload is one beat
with sop and eop, and its data is ignored. The sender must place eop on
exactly the beat that Length gives. A mismatch is not detected, and its outcome
is not defined. TLPs with Fmt 1xx (prefixes and reserved encodings) or a TLP
digest must not be passed to the bridge.

``pcie_rx_ready`` comes from a flip-flop and is backed by a two-entry skid
buffer, so the sender may react to it one cycle late. Beats presented while
ready is low are not taken.

A non-posted TLP is one that the bridge answers with a completion (section
2.3): every MRd, CfgRd0 and CfgWr0, and every request of the last row of the
table there. Every other TLP is posted. The sender must transfer the sop beat
of a non-posted TLP only on an edge where ``pcie_rx_np_ready`` is high, and
must let posted TLPs pass a non-posted TLP that waits for it, as the PCIe Base
Specification, section 2.4.1, requires. ``pcie_rx_np_ready`` comes from a
flip-flop. It is low while traffic is stopped by a reset (section 7) and while
the bridge has no room for another non-posted TLP, which happens while
NP_DEPTH non-posted TLPs wait to start or to cut their last line (section
6.4), for example when completions are held back by ``pcie_cpl_ready`` or
when more non-posted TLPs are outstanding than the completion descriptors
allow.
Back-pressure of ``pcie_rx_ready`` alone leaves it high. While the sender
keeps this rule, ``pcie_rx_ready`` never waits for completion resources, so
posted writes keep flowing whatever the completion stream does.

2.2 Header layout
-----------------

The header holds DW0 in ``hdr[31:0]``, DW1 in ``hdr[63:32]``, DW2 in
``hdr[95:64]`` and DW3 in ``hdr[127:96]``. Bit n of a DW is bit n of the usual
header drawing of the PCIe Base Specification, section 2.2.1 (Common Packet
Header Fields). DW0 is laid out as follows.

============ =========== =================================================
hdr bits     Field       Use on requests
============ =========== =================================================
[31:29]      Fmt         Decoded
[28:24]      Type        Decoded
[23]         T9          Tag bit 9, returned in the completion
[22:20]      TC          Returned in the completion
[19]         T8          Tag bit 8, returned in the completion
[18]         IDO         Attr[2], returned in the completion
[17]         LN          Ignored
[16]         TH          Ignored in the base revision, allocation hint in
                         the ECO revision (section 2.5)
[15]         TD          Ignored
[14]         EP          Poisoned payload (section 2.3)
[13]         RO          Attr[1], returned in the completion, relaxed writes in the ECO revision (6.8)
[12]         NS          Attr[0], No Snoop, selects the CHI attributes
[11:10]      AT          Ignored
[9:0]        Length      Payload length in DW, 0 means 1024
============ =========== =================================================

Memory requests carry the requester fields in DW1 and the address in DW2 and
DW3, as the next table shows. A 3DW request has address bits [63:32] at zero,
and its DW3 is ignored.

============ ================ ===================================
hdr bits     3DW request      4DW request
============ ================ ===================================
[63:48]      Requester ID     Requester ID
[47:40]      Tag[7:0]         Tag[7:0]
[39:36]      Last DW BE       Last DW BE
[35:32]      First DW BE      First DW BE
[95:66]      Address[31:2]    Address[63:34]
[65:64]      PH               Address[33:32]
[127:98]     ignored          Address[31:2]
[97:96]      ignored          PH
============ ================ ===================================

A configuration request uses DW2 for the register. ``hdr[75:66]`` is the DW
index of the register (Extended Register Number in ``hdr[75:72]``, Register
Number in ``hdr[71:66]``), so the byte offset is ``{hdr[75:66], 2'b00}``.
Bus, device and function numbers in ``hdr[95:80]`` are ignored.

2.3 Requests and their outcome
------------------------------

Every TLP on the stream ends in exactly one of the outcomes below. The first
row that matches applies.

================================= ============= ==================================================
Request                           Fmt, Type     Outcome
================================= ============= ==================================================
MWr with EP set                   01x, 00000    Dropped, POISONED_WR_DROPS counts it
MWr, mapped                       01x, 00000    Line writes on the CHI port (section 2.5)
MWr, unmapped                     01x, 00000    Dropped, UNMAPPED_WR_DROPS counts it
MRd, mapped                       00x, 00000    Line reads, then CplD completions (section 3)
MRd, unmapped                     00x, 00000    One Cpl with status UR
CfgWr0 with EP set                010, 00100    Not written, one Cpl with status UR
CfgWr0                            010, 00100    Register write, one Cpl with status SC
CfgRd0                            000, 00100    Register read, one CplD with status SC
Msg, MsgD                         0x1, 10rrr    Dropped, UNMAPPED_WR_DROPS counts it
Cpl, CplD and their locked forms  0x0, 0101x    Dropped, UNMAPPED_WR_DROPS counts it
Any other request                 any           One Cpl with status UR, payload discarded
================================= ============= ==================================================

A memory request is unmapped when it matches no enabled window (section 2.4)
or when its bytes cross a 4 KB boundary, that is when ``Address[11:2] +
Length`` exceeds 1024. The last row covers MRdLk, IORd, IOWr, CfgRd1, CfgWr1,
the AtomicOps and every reserved encoding with Fmt 0xx. An MWr that is both
poisoned and unmapped is counted as poisoned only. EP is ignored on requests
without payload. PH has no effect in either revision. TH has no effect in the
base revision, and in the ECO revision it sets only the MemAttr of the line
requests of a mapped memory request (section 2.5). TH is defined for memory
requests only. On every other request it is ignored in both revisions, so a
CfgRd0 or CfgWr0 with TH set has the same outcome as one with TH clear. RO is
carried with every line request. It has no effect in the base revision, and in
the ECO revision it acts on posted writes as section 6.8 states.

Configuration requests are taken as one DW at the offset that DW2 gives,
whatever their Length.

2.4 Address windows
-------------------

Eight windows map PCIe addresses onto CHI addresses. Window n matches a
memory request when its ENABLE bit is set and ``base <= Address[63:12] <=
limit``, where base and limit are 52-bit page numbers. The lowest matching n
wins. The CHI address is formed from the window's offset as follows.

::

    chi_addr[47:12] = (Address[47:12] + offset[47:12]) mod 2**36
    chi_addr[11:0]  = Address[11:0]

Address bits [63:48] take part only in the match. The window's TARGET_NODE
becomes the TgtID of every line request of the TLP. A request that is
accepted after a configuration write uses the written values, since both
pass the decoder in stream order.

2.5 Line requests
-----------------

A mapped memory request is cut into one line request per 64-byte line that
its DW range touches, in address order. Because no request crosses 4 KB, every
line of a TLP lies in one window. Each line request of a write carries 64 byte
enables. A byte is enabled when its DW lies in the request's DW range, except
that the first DW takes First DW BE and the last DW takes Last DW BE. For
Length 1 the single DW takes First DW BE, and Last DW BE is ignored. A write
line whose 64 bytes are all enabled is a full line. Read lines always read the
whole line.

The No Snoop attribute selects the CHI opcode and attributes. The mapping
follows the reference notes "PCIe No Snoop attribute usage" and "ARM memory
types and CHI MemAttr", section 1 (MemAttr, Order and SnpAttr). The base
revision maps NS alone, as the next table shows.

======= ================= ================== ========= ==================
NS      Read opcode       Write opcode       SnpAttr   MemAttr
======= ================= ================== ========= ==================
0       ReadOnce          WriteUniquePtl     1         1101
1       ReadNoSnp         WriteNoSnpPtl      0         0001
======= ================= ================== ========= ==================

MemAttr is written as {Allocate, Cacheable, Device, EWA}, so NS clear gives
cacheable, allocating requests and NS set gives Normal non-cacheable,
no-allocate requests with EWA.

The ECO revision allocates a snoopable line only when its TLP carries a TPH
hint, that is when TH (``hdr[16]``) is set. The opcodes and SnpAttr are as in
the base revision, and MemAttr follows the table below. Every line request of
a TLP carries the same attributes.

======= ======= ================= ================== ========= ==================
NS      TH      Read opcode       Write opcode       SnpAttr   MemAttr
======= ======= ================= ================== ========= ==================
0       1       ReadOnce          WriteUniquePtl     1         1101
0       0       ReadOnce          WriteUniquePtl     1         0101
1       any     ReadNoSnp         WriteNoSnpPtl      0         0001
======= ======= ================= ================== ========= ==================

A snoopable request without a TPH hint is therefore Normal cacheable with EWA
and does not allocate.

A write line with no byte enabled is issued like any other line. It sends its
REQ flit and then one NonCopyBackWrData flit with every BE bit clear, under
all the rules of section 6, and it is never dropped. The split engine cuts
lines from the DW range alone and does not reduce each line's 64 enables, so
such a line needs no case of its own on the cutting path and costs one fabric
write. As a write like any other it keeps its place in the posted order, and
younger reads and younger write data wait for its Comp. The home must accept
the write and leave every byte of the line unchanged.

The bridge does not check the byte enable rules of the PCIe Base
Specification, section 2.2.5, which the controller's transaction layer
enforces. The forms of write that reach the split engine with a DW that has
no byte enabled, and the lines that they issue with no byte enabled, are
listed below. Every other line of these writes is issued with its own
enables.

====================================== ============ ==========================================
Write                                  PCIe         Line issued with no byte enabled
====================================== ============ ==========================================
Length 1, First DW BE 0000             Legal        Its one line (a zero-length write)
Length 2 or more, First DW BE 0000     Not allowed  The first line, when ``Address[5:2]`` is 15
Length 2 or more, Last DW BE 0000      Not allowed  The last line, when the last DW is DW 0
                                                    of its line
====================================== ============ ==========================================


3. Completions
==============

3.1 Stream behaviour
--------------------

A completion is one beat when it has no data and one beat per 64-byte line
that it touches when it has data. ``pcie_cpl_sop`` marks the first beat, which
also carries the header and the first line of data. ``pcie_cpl_eop`` marks the
last. While ``pcie_cpl_valid`` is high and ``pcie_cpl_ready`` is low, every
completion output holds its value. ``pcie_cpl_ready`` enables the output
register directly in the same cycle, so a beat advances on every edge where
valid and ready are high, with no idle cycle between completions. On a
completion without data, ``pcie_cpl_data`` carries no meaning.

3.2 Header
----------

The completion header uses the 3DW format in ``hdr[95:0]`` and drives
``hdr[127:96]`` to zero. Its fields are listed below.

============ ================ =========================================================
hdr bits     Field            Value
============ ================ =========================================================
[31:29]      Fmt              010 for CplD, 000 for Cpl
[28:24]      Type             01010
[23]         T9               From the request
[22:20]      TC               From the request
[19]         T8               From the request
[18]         IDO              From the request
[17:15]      LN, TH, TD       0
[14]         EP               0
[13:12]      RO, NS           From the request
[11:10]      AT               0
[9:0]        Length           DW of payload in this completion, 0 for Cpl
[63:48]      Completer ID     Register COMPLETER_ID
[47:45]      Status           000 SC, 001 UR, 100 CA
[44]         BCM              0
[43:32]      Byte Count       Section 3.3, 4096 is written as 0
[95:80]      Requester ID     From the request
[79:72]      Tag[7:0]         From the request
[71]         Reserved         0
[70:64]      Lower Address    Section 3.3
============ ================ =========================================================

3.3 Memory read completions
---------------------------

The bytes of a read are returned as one or more CplD completions in address
order, following the PCIe Base Specification, section 2.3.1.1 (Data Return for
Read Requests). The first completion starts at the request's DW address. Each
completion ends at the next naturally aligned boundary of the completion size
or at the end of the request, whichever comes first. The completion size is
Max_Payload_Size (register CONTROL.MPS), capped at 1 KB. The cap keeps a
completion slot's hold time short enough for full-rate 4 KB reads (section
6.4).
Every completion but the last therefore ends on a 64-byte boundary. The
fields of each completion are formed as follows:

* Length is the number of DW from the completion's first DW to its last.
* Byte Count is the number of bytes from the completion's first enabled byte
  to the request's last enabled byte, inclusive.
* Lower Address is bits [6:0] of the address of the completion's first
  enabled byte.
* The data beats are the lines that the completion touches, in address order.
  The byte at line offset k is on ``pcie_cpl_data[8k+7:8k]``, so the data is
  aligned to the address and the controller takes the start from Lower
  Address. Bytes outside the request carry whatever the line held.

The request's first enabled byte is found from First DW BE and its last from
Last DW BE, or from First DW BE when Length is 1. A zero-length read (Length 1,
First DW BE 0000) reads one line and returns one CplD with Length 1, Byte
Count 1 and Lower Address at the addressed DW. Completions after the first
start on a boundary of the completion size, so their Lower Address is 0.

The example below is a 3DW MRd at address 0x3034 with Length 100, First DW BE
1100 and Last DW BE 0011, at the reset value of MPS (256 bytes). Its first
enabled byte is 0x3036 and its last is 0x31C1, so the request's Byte Count is
396. It makes eight line reads, at 0x3000 to 0x31C0.

========= ============= ======== =========== ============= ===================
Cpl       Bytes         Length   Byte Count  Lower Address Beats (lines)
========= ============= ======== =========== ============= ===================
1         0x3034-0x30FF 51       396         0x36          0x3000 to 0x30C0, 4
2         0x3100-0x31C3 49       194         0x00          0x3100 to 0x31C0, 4
========= ============= ======== =========== ============= ===================

3.4 Other completions
---------------------

Completions of configuration requests and Unsupported Request completions are
formed as the next table shows. Every one of them is a single beat.

====================== ====== ====== ======== ============== ==================================
Case                   Kind   Status Length   Byte Count     Lower Address
====================== ====== ====== ======== ============== ==================================
CfgRd0                 CplD   SC     1        4              0
CfgWr0                 Cpl    SC     0        4              0
MRd or MRdLk, UR       Cpl    UR     0        Request's, or  Bits [6:0] of the first enabled byte,
                                              1 for a        or of the DW address for a
                                              zero-length    zero-length read, as in section 3.3
                                              read
Any other request, UR  Cpl    UR     0        4              0
====================== ====== ====== ======== ============== ==================================

A CfgRd0 returns the register value on ``pcie_cpl_data[31:0]``.

3.5 Completer Abort
-------------------

A line read fails when its CompData carries RespErr 10 (DERR) or 11 (NDERR).
The completions of the request before the one that would carry the failing
line are sent as usual. That completion is replaced by one Cpl with status CA,
Length 0, the Byte Count and Lower Address that it would have had, and no
data. No further completion is sent for the request, and the remaining lines
are read from the mesh and discarded. In the example of section 3.3, a failure
on line 0x3140 gives CplD 1 followed by a CA with Byte Count 194 and Lower
Address 0x00, and a failure on line 0x3040 gives only a CA with Byte Count 396
and Lower Address 0x36.

A reset of the core domain ends outstanding reads in the same way (section 7.3).

3.6 Order
---------

Completions of all requests leave in the order in which the requests were
accepted, whatever their kind (memory read, UR or configuration). The lines of
one request leave in address order.


4. CHI port
===========

Every flit follows the AMBA CHI Architecture Specification Issue E, chapter
Link Layer, with 11-bit node IDs, 48-bit addresses and 12-bit TxnID and DBID,
and without the optional DataCheck, Poison, MPAM, memory tagging and trace
fields. The first field is at bit 0.

4.1 REQ flit
------------

The REQ flit is 145 bits wide. Its fields and the values that the bridge
drives are listed below.

=============== =========== ==========================================================
Field           Bits        Value driven
=============== =========== ==========================================================
QoS             [3:0]       0
TgtID           [14:4]      TARGET_NODE of the matching window
SrcID           [25:15]     CONTROL.NODE_ID
TxnID           [37:26]     Tracker entry, 0 to TRACKER_ENTRIES-1, upper bits 0
ReturnNID       [48:38]     0
Endian          [49]        0
ReturnTxnID     [61:50]     0
Opcode          [68:62]     0x03 ReadOnce, 0x04 ReadNoSnp, 0x18 WriteUniquePtl, 0x1C WriteNoSnpPtl
Size            [71:69]     110 (64 bytes)
Addr            [119:72]    Translated line address, bits [5:0] zero
NS              [120]       0
LikelyShared    [121]       0
AllowRetry      [122]       1 on the first issue, 0 on a resend after PCrdGrant
Order           [124:123]   00
PCrdType        [128:125]   0 on the first issue, the granted type on a resend
MemAttr         [132:129]   1101 or 0001 (section 2.5)
SnpAttr         [133]       1 or 0 (section 2.5)
DoDWT           [134]       0
LPID            [142:135]   0
Excl            [143]       0
ExpCompAck      [144]       0
=============== =========== ==========================================================

4.2 RSP flit
------------

The RSP flit is 70 bits wide and is received on RXRSP only. The next table
gives its fields and what the bridge uses.

=============== =========== ==========================================================
Field           Bits        Use
=============== =========== ==========================================================
QoS             [3:0]       Ignored
TgtID           [14:4]      Ignored
SrcID           [25:15]     Home node. PCrdGrant matching, TXDAT TgtID
TxnID           [37:26]     Tracker entry, ignored on PCrdGrant
Opcode          [42:38]     Section 4.5
RespErr         [44:43]     Counted on Comp and CompDBIDResp
Resp            [47:45]     Ignored
FwdState        [50:48]     Ignored
CBusy           [53:51]     Ignored
DBID            [65:54]     From DBIDResp and CompDBIDResp, the TxnID of the write data
PCrdType        [69:66]     From RetryAck and PCrdGrant
=============== =========== ==========================================================

4.3 DAT flit
------------

The DAT flit is 657 bits wide and is used on TXDAT and RXDAT. The next table
gives the values driven on TXDAT and the use of each field on RXDAT.

=============== =========== ================================================= ========================
Field           Bits        TXDAT value driven                                RXDAT use
=============== =========== ================================================= ========================
QoS             [3:0]       0                                                 Ignored
TgtID           [14:4]      SrcID of the DBIDResp or CompDBIDResp             Ignored
SrcID           [25:15]     CONTROL.NODE_ID                                   Ignored
TxnID           [37:26]     DBID of the DBIDResp or CompDBIDResp              Tracker entry
HomeNID         [48:38]     0                                                 Ignored
Opcode          [52:49]     0x3 NonCopyBackWrData, 0x7 WriteDataCancel        Section 4.5
RespErr         [54:53]     00                                                10 or 11 fails the line
Resp            [57:55]     000                                               Ignored
DataSource      [61:58]     0                                                 Ignored
CBusy           [64:62]     0                                                 Ignored
DBID            [76:65]     0                                                 Ignored
CCID            [78:77]     00                                                Ignored
DataID          [80:79]     00                                                Ignored
BE              [144:81]    Line byte enables, all zero for WriteDataCancel   Ignored
Data            [656:145]   The line, byte k at bits [152+8k:145+8k]          The line
=============== =========== ================================================= ========================

A 64-byte line is exactly one flit. On NonCopyBackWrData, bytes whose enable
is clear carry no meaning, and on WriteDataCancel the whole Data field carries
no meaning.

4.4 Requests and write data
---------------------------

Each line request becomes one REQ flit with Size 64 bytes, Order 0 and
ExpCompAck 0. A posted write line sends its data on TXDAT as one
NonCopyBackWrData flit once the rules of section 6 allow, with the BE of the
line. A write line that is cancelled sends one WriteDataCancel flit in place
of its data, to the same TgtID and TxnID. The bridge sends at most one flit per
cycle on each of REQ and TXDAT, and only while its TX link is in RUN and it
holds an L-credit for the channel.

4.5 Responses and data accepted
-------------------------------

The bridge consumes one flit per cycle on each of RXRSP and RXDAT and never
back-pressures either channel. The opcodes it acts on are listed below.

=========== ================ ======= =============================================================
Channel     Opcode           Value   Action
=========== ================ ======= =============================================================
RXRSP       RespLCrdReturn   0x00    Returns an L-credit, not counted
RXRSP       RetryAck         0x03    Request retried, waits for PCrdGrant (section 6.5)
RXRSP       Comp             0x04    Write complete and observable
RXRSP       CompDBIDResp     0x05    Comp and DBIDResp together
RXRSP       DBIDResp         0x06    Write data may be sent to this DBID
RXRSP       PCrdGrant        0x07    Protocol credit for a retried request
RXDAT       DataLCrdReturn   0x0     Returns an L-credit, not counted
RXDAT       CompData         0x4     Line read data, one flit per line
=========== ================ ======= =============================================================

DBIDResp and Comp of one write may arrive in either order. A response or data
flit with any other opcode, or whose TxnID names no tracker entry in a state
that expects it, is dropped and counted in STRAY_RESPONSES. A RetryAck is
expected only before the write's DBIDResp or Comp, or before a read's
CompData.

4.6 Link layer
--------------

The link layer follows the AMBA CHI Architecture Specification Issue E,
chapters Link Layer and Link Handshake. After the core domain leaves reset,
both links are in STOP and every L-credit count is zero.

The TX link (REQ and TXDAT) is activated by the bridge. It raises
``chi_link_txlinkactivereq`` within 8 cycles of the end of the core reset, and
the link is in RUN while both that signal and ``chi_link_txlinkactiveack`` are
high. The bridge never lowers ``txlinkactivereq`` on its own. It counts every
cycle with ``chi_req_lcrdv`` or ``chi_txdat_lcrdv`` high as one credit for that
channel, up to 15 per channel, and spends one credit per flit.
``chi_req_flitpend`` and ``chi_txdat_flitpend`` are high from the second cycle
after the TX link enters RUN, and low while it is not in RUN.

The RX link (RXRSP and RXDAT) is activated by the partner. When
``chi_link_rxlinkactivereq`` is high the bridge raises
``chi_link_rxlinkactiveack`` and then grants 15 credits on each of
``chi_rxrsp_lcrdv`` and ``chi_rxdat_lcrdv``, one per cycle. After that it
grants one credit for each flit that it consumes, except for the LCrdReturn
opcodes. When the partner lowers ``rxlinkactivereq``, the bridge grants no
more credits and lowers ``rxlinkactiveack`` once every credit it granted has
come back as a flit. The partner may then activate the link again, and 15
credits are granted afresh.

As the CHI link layer requires, the partner must hold ``chi_rxdat_flitpend``
and ``chi_rxrsp_flitpend`` high in the cycle before each flit on that
channel. The bridge enables its input flit registers from them, so a flit
without flitpend in the cycle before is lost.

``chi_link_txsactive`` is high while any tracker entry is live or a line
request is waiting in the request FIFO. An entry that only keeps a held grant
after its line request retired (section 6.5) does not hold
``chi_link_txsactive`` high. ``chi_link_rxsactive`` is ignored.


5. Registers
============

5.1 Register map
----------------

The registers lie in the PCIe domain and are reached by CfgRd0 and CfgWr0
(section 2.3) at the byte offsets below. Every register is 32 bits wide. A
CfgWr0 writes only the bytes enabled by its First DW BE. Unassigned offsets and
bits read as zero, and writes to them and to read-only registers are ignored.

============== =================== ======= ============= ==================================================
Offset         Name                Access  Reset         Fields
============== =================== ======= ============= ==================================================
0x000          ID                  RO      0x10B10E1B    [31:0] block identifier
0x004          CONTROL             RW      0x00001000    [10:0] NODE_ID, [14:12] MPS
0x008          COMPLETER_ID        RW      0x00000000    [15:0] Completer ID of every completion
0x00C          ORDERING            RO      0x00000000    [0] RO_ENABLE, reserved, reads 0
0x010          UNMAPPED_WR_DROPS   RO      0x00000000    [15:0] wrapping count
0x014          POISONED_WR_DROPS   RO      0x00000000    [15:0] wrapping count
0x018          WRITE_RESP_ERRS     RO      0x00000000    [15:0] wrapping count, core domain
0x01C          STRAY_RESPONSES     RO      0x00000000    [15:0] wrapping count, core domain
0x100 + 0x20n  WIN_BASE_LO         RW      0x00000000    [31:12] base page bits [31:12]
0x104 + 0x20n  WIN_BASE_HI         RW      0x00000000    [31:0] base page bits [63:32]
0x108 + 0x20n  WIN_LIMIT_LO        RW      0x00000000    [31:12] limit page bits [31:12], inclusive
0x10C + 0x20n  WIN_LIMIT_HI        RW      0x00000000    [31:0] limit page bits [63:32]
0x110 + 0x20n  WIN_OFFSET_LO       RW      0x00000000    [31:12] offset bits [31:12]
0x114 + 0x20n  WIN_OFFSET_HI       RW      0x00000000    [15:0] offset bits [47:32]
0x118 + 0x20n  WIN_CONTROL         RW      0x00000000    [0] ENABLE, [26:16] TARGET_NODE
============== =================== ======= ============= ==================================================

*ECO revision.* ORDERING is a read/write register, as the next table shows.
RO_ENABLE selects the Relaxed Ordering rule of section 6.8.

============== =================== ======= ============= ==================================================
Offset         Name                Access  Reset         Fields
============== =================== ======= ============= ==================================================
0x00C          ORDERING            RW      0x00000000    [0] RO_ENABLE, [31:1] reserved, read 0
============== =================== ======= ============= ==================================================

Window n runs from 0 to 7, so the window registers fill offsets 0x100 to
0x1FF. The MPS field selects Max_Payload_Size as follows. Completions are
never longer than 1 KB (section 3.3).

======= ======= ======= ======= ======= ======= ===========
MPS     0       1       2       3       4       5 to 7
======= ======= ======= ======= ======= ======= ===========
Bytes   128     256     512     1024    2048    4096
======= ======= ======= ======= ======= ======= ===========

The two core-domain counters are read in binary. Each count takes at most
one event per ``clk_core`` cycle. An event that finds others waiting is taken
one cycle after the one before it. An event is in the count read by a CfgRd0
whose sop is accepted 8 or more ``clk_pcie`` cycles after it is taken. No
event is lost. Every counter wraps from 0xFFFF to 0.

5.2 Changing settings
---------------------

Window registers, COMPLETER_ID and the counters live beside the decoder, so a
configuration write takes effect for every request accepted after it.
Requests that have left the decoder keep the values they were decoded with.
This holds for a read that waits in the non-posted queue (section 6.4), whose
window, translated address and COMPLETER_ID are those in force when it was
decoded. The completion of a CfgWr0 that writes COMPLETER_ID carries the
value from before the write.

NODE_ID reaches the core domain through a synchronizer. It may be changed
only while no request is outstanding (``chi_link_txsactive`` low and every
completion sent). MPS may be changed only while no memory read is outstanding,
and a read that waits in the non-posted queue counts as outstanding.
Otherwise the SrcID of flits in flight, or the completion boundaries of reads
in flight, are not defined.

*ECO revision.* RO_ENABLE may be written at any time, also while writes are
in flight. It reaches the tracker through the same synchronizer as NODE_ID,
and the held copy behind it follows the synchronized value in every
``clk_core`` cycle outside a PCIe-reset drain (section 7.2). The tracker
takes the new value no later than 12 ``clk_core`` cycles after the
``clk_pcie`` edge that accepts the sop beat of the CfgWr0, provided that no
older TLP holds the decoder. Otherwise the count starts when the last older
TLP has left the decoder. The bench measures 9 to 10 cycles. In any case
the tracker takes the value no later than 12 ``clk_core`` cycles after the
completion of the CfgWr0 is transferred. A write line follows the value in
force at the tracker when it is picked for TXDAT (section 6.6), and its data
flit is on the pins 3 cycles after that pick. A data flit that leaves no
more than 14 cycles after the sop beat may therefore have been decided under
the old value. The outcome for a write line depends on when it is accepted:

* A write line with RO set (section 6.8) accepted after the completion of
  the CfgWr0 follows the new value. The completion leaves only after the
  register has been written, and the line cannot be picked earlier than about
  10 ``clk_core`` cycles after its header is accepted, since it must cross,
  issue its REQ and receive its DBIDResp.
* A write line with RO set accepted before that completion may follow either
  value, because a posted TLP may pass the CfgWr0 while it waits (section
  2.1) and because of the crossing delay.
* A write line with RO set that has not been picked when the new value
  arrives follows the new value from then on. Setting the bit lets it send
  its data at once, and clearing the bit makes it wait again, or cancel when
  an older write line waits for its resend (section 6.6). A line that has
  been picked is not affected.

Write lines without RO are not affected by the bit at any time.


6. Ordering and shared resources
================================

This section states the outcome wherever requests meet on one address or one
resource, or states that their order is free. The rules follow the PCIe Base
Specification, section 2.4.1 (Transaction Ordering Rules), without the Relaxed
Ordering and ID-Based Ordering relaxations. The ECO revision adds the Relaxed
Ordering relaxation for posted writes (section 6.8). "Older" means accepted
earlier on the inbound stream. A write line retires when it has its Comp (alone or in
CompDBIDResp) and has sent its data. A read line retires when its CompData
is captured.

6.1 One line
------------

Two line requests meet on one line when their translated line addresses are
equal. The outcome for each pair, taken in order of acceptance, is listed
below.

============ ============ ==============================================================
Older        Younger      Outcome
============ ============ ==============================================================
Read         Read         Order free. The younger issues without waiting for the older
Read         Write        Order free. The write may pass the read, so the read returns
                          the line as it was before or after the write
Write        Read         The read issues its REQ only after the write has retired, so
                          it returns the written bytes
Write        Write        The younger issues its REQ only after the older has retired,
                          so the younger's bytes are the last written
============ ============ ==============================================================

A new line request is checked against every live entry in the cycle it is
allocated, so a same-line request in the next cycle already sees it. Writes to
one line are therefore serialized, at about one write per Lw + 7 cycles, where
Lw is the latency at the pins from the REQ flit to CompDBIDResp. This is an
estimate that the bench measures.

6.2 Different lines
-------------------

Across different lines the following rules hold:

* A write line issues its REQ as soon as section 6.1 allows. It sends its data
  only after its own DBIDResp or CompDBIDResp and after Comp has arrived for
  every older write line. A write is therefore not observable before any older
  write.
* A read line issues its REQ only after Comp has arrived for every older write
  line. The Comp of a write line that may still be cancelled (section 6.6)
  counts only from the DBIDResp or CompDBIDResp of the resend that ends the
  wait.
* Reads may pass reads, and writes may pass reads.
* The lines of one TLP are issued in address order, subject to these rules.

*ECO revision.* A relaxed write line (section 6.8) sends its data without
waiting for Comp of older write lines, so it may be observable before an
older write line to another line. Every other line still counts it as an
older write line, so the first rule holds for every write line without RO.

6.3 Transaction IDs
-------------------

The TxnID of a request is its tracker entry. An entry is not reused while any
response to its transaction can still arrive, so no two transactions that can
still be answered carry the same TxnID. A retired entry may be allocated again
in the cycle after it retires, and a new REQ can then carry the same TxnID as
a transaction that has just ended. A write that is cancelled (section 6.6)
keeps its entry and does not issue again before the Comp of its cancelled
transaction has arrived. The DBID that the bridge uses as the TxnID of write
data is the home's and is not checked.

6.4 Full buffers and queues
---------------------------

When a buffer or queue is full, the stage in front of it waits, and the
inbound stream is stopped once the skid buffer fills. No request is dropped
for lack of space. The resources are listed below.

========================= =========== ======================= ======================================
Resource                  Size        Taken by                Effect when full
========================= =========== ======================= ======================================
Skid buffer               2 beats     Every TLP beat          ``pcie_rx_ready`` low
Request FIFO              16 lines    Every line request      Line cutting waits
Write data buffer         64 lines    Every write line        Write line cutting waits
Completion data buffer    128 lines   Every read line         The next non-posted TLP waits,
                                                              or a started read stops
Completion descriptors    47 TLPs     Every non-posted TLP    The next non-posted TLP waits
Completion side entries   2           Every CfgRd0, and the   The next non-posted TLP waits
                                      first non-posted TLP
                                      after a change of
                                      COMPLETER_ID
Non-posted queue          NP_DEPTH    Every waiting           ``pcie_rx_np_ready`` low
                                      non-posted TLP
Request tracker           35 entries  Every line request,     FIFO read waits
                                      held by an early grant
REQ and TXDAT L-credits   15 each     Every flit              Flit waits
========================= =========== ======================= ======================================

Line requests are cut in stream order, except that a non-posted TLP that
cannot start waits in a non-posted queue of NP_DEPTH (4) TLPs and lets later
posted TLPs pass. A posted TLP whose first line has been cut is finished
before the queue head starts, except after a core-side loss (section 7.3).
A non-posted TLP starts only when one completion
descriptor, one side entry and, for a mapped MRd, completion slots are free.
A read starts with the slots of all its lines, or from the queue head with
those of its next 16 lines. A read that started with 16 takes the next 16
as it reaches them if they are free. Otherwise it stops there and stays at
the queue head until they are free, and later posted TLPs pass the rest of
it. A line never waits for a slot once its read has reached it.
Non-posted TLPs start in stream order and never before an older posted TLP.

The order of a non-posted TLP and the posted TLPs after it is free only while
a completion resource that it needs is near full. Otherwise it starts at once,
and all its lines are cut before those of any later posted TLP. Near full
means that, at the edge that takes its sop beat, 40 or more completions are
owed, an earlier accepted TLP that takes a side entry (every CfgRd0, and the
first non-posted TLP after each change of COMPLETER_ID) owes its completion,
or the data lines owed plus its own lines exceed 112. Each
completion of section 3.3 counts, and each 64-byte line of read data and the
data of a CfgRd0 count as a data line. Both are owed until transferred on
``pcie_cpl_*``.
Completion slots are freed as the completion output stage takes their
lines, or, for the lines that a Completer Abort replaces or that are
discarded after it, as it takes the CA. The stage holds up to 4 beats, so up
to 4 slots are free before their lines leave on ``pcie_cpl_*``. A
descriptor and its side entry are given back when the TLP's last completion
is formed, and up to 6 formed completions wait for ``pcie_cpl_ready`` without
them. Completion resources and the non-posted queue hold up only non-posted
TLPs, through ``pcie_rx_np_ready``. The other resources are freed by the CHI
port alone. The tracker size is the parameter TRACKER_ENTRIES, 35 in the base
revision. The slice has TRACKER_ENTRIES + 12 completion descriptors, so that
reads of one line keep one line per cycle up to the same fabric latency as
longer reads (section 8). A descriptor is taken when its TLP starts and given
back when its last completion is formed.

6.5 Retry and protocol credits
------------------------------

Every request is first issued with AllowRetry set. After a RetryAck the entry
waits for a PCrdGrant with the same PCrdType from the home that retried it
(grant SrcID equal to the entry's TgtID). It then resends the same request
with AllowRetry clear and that PCrdType. A grant goes to the oldest entry
waiting for that home and type. A grant that arrives when no entry waits for
it, including a grant ahead of its RetryAck, is held and given to the next
RetryAck from that home with that PCrdType, which then resends without
waiting. No grant is lost or used twice. A retry changes neither the age nor
the order position of the request, so every rule of sections 6.1 and 6.2
still refers to its place in the inbound stream.

A held grant is kept by a live tracker entry whose TgtID is the grant's SrcID
and that holds no other grant. The entry keeps it after its own line request
retires, and is not allocated again until a RetryAck takes the grant or the
core domain is reset. Up to TRACKER_ENTRIES grants can therefore be held at
once, whatever their homes and types. A home that sends one PCrdGrant for each
RetryAck never exceeds this, because every held grant stands for a RetryAck
still to come, and each such RetryAck belongs to a different live entry of
that home. A PCrdGrant is stray only when no entry waits for its home and
type and every live entry whose TgtID is its SrcID already holds a grant, or
none is live. It is then dropped and counted in STRAY_RESPONSES. A grant
without a RetryAck to follow keeps its entry out of use until a later
RetryAck of its home and type takes it.

6.6 Write data cancel
---------------------

While a write line W waits for its resend, from its RetryAck to the
DBIDResp or CompDBIDResp of the resend, every younger write line that holds a
DBID and has not sent its data sends WriteDataCancel instead. This includes a
line whose DBID arrives while W waits. Each cancelled line
returns to the unissued state with its age unchanged and issues again, as a
first issue with AllowRetry set, only after W has received that DBIDResp or
CompDBIDResp and the cancelled line has received the Comp of its cancelled
transaction. A Comp received by a cancelled line does not make it observable
and is not counted as stray. Without this rule, home buffers held by younger
writes could keep the older write's retry from ever completing.

The choice between data and WriteDataCancel is made when a line is picked
for TXDAT, and a line counts as having sent its data from that pick. A line
that W would cancel is picked as soon as a TXDAT L-credit allows, and one
that is not picked before W receives its DBIDResp is not cancelled. The
flit (data or WriteDataCancel) is on the pins 3 ``clk_core`` cycles after
the pick. A RetryAck on the pins in cycle c acts on picks from cycle c + 3,
so the line whose flit leaves in cycle c + 5 or earlier was picked before
it. In the base revision this window has no effect, because a write line is
picked for data only after every older write line has its Comp, and a write
line that has its Comp can no longer be retried.

*ECO revision.* A relaxed write line (section 6.8) is never cancelled. It
sends its data whether or not an older write line waits for its resend, and
it issues again without waiting for that resend when it was cancelled before
RO_ENABLE was set. A write line with RO set while RO_ENABLE is clear is
cancelled as in the base revision. Which rule applies is decided at the pick
(section 5.2), so the window above matters only for a change of RO_ENABLE.

6.7 Error and stray responses
-----------------------------

Errors and unexpected flits have the outcomes listed below.

============================================ ==================================================
Event                                        Outcome
============================================ ==================================================
CompData with RespErr 10 or 11               Completer Abort for the read (section 3.5)
CompData with RespErr 01                     Taken as good data
Comp or CompDBIDResp with RespErr not 00     Write retires normally. WRITE_RESP_ERRS counts it,
                                             also for the Comp of a cancelled transaction
Poisoned MWr                                 Dropped, POISONED_WR_DROPS counts it
Flit naming no entry that expects it         Dropped, STRAY_RESPONSES counts it
PCrdGrant that no entry can hold             Dropped, STRAY_RESPONSES counts it (section 6.5)
Flit with an opcode not in section 4.5       Dropped, STRAY_RESPONSES counts it
============================================ ==================================================

6.8 Relaxed Ordering (ECO revision)
-----------------------------------

This section applies to the ECO revision only. The PCIe Base Specification,
section 2.4.1 (Transaction Ordering Rules), permits a posted request with the
Relaxed Ordering attribute set to pass older posted requests, and section
2.2.6.4 (Relaxed Ordering and ID-Based Ordering Attributes) defines the
attribute. The bridge uses this permission for memory writes while
ORDERING.RO_ENABLE is set. Every line of an MWr with RO set is then a relaxed
write line, and the following rules replace those of sections 6.2 and 6.6
for it:

* A relaxed write line sends its data as soon as it has its own DBIDResp or
  CompDBIDResp, without waiting for Comp of older write lines.
* It is not cancelled when an older write line is retried (section 6.6).
* It keeps the rules of section 6.1. It issues its REQ only after every older
  write to its line has retired, and younger requests to its line wait for it.
* It stays an older write line for every younger line. A younger read line
  issues its REQ only after the relaxed line's Comp, and a younger write line
  without RO sends its data only after that Comp. A younger relaxed line does
  not wait for it.

A relaxed write line therefore only passes older posted writes itself, and
nothing younger passes with it. A flag written without RO after data written
with RO is observable only after the data, so the producer-consumer pattern
holds whenever the flag write has RO clear. The lines of one MWr with RO set
are relaxed against each other too, so the order in which their data is
written is free. RO on an MRd changes nothing, and reads keep the rules of
section 6.2.

The write slots form a ring that is freed in the order in which it was
filled. A write line that still holds its data in the write buffer therefore
limits the write lines accepted behind it to the other 63 slots, whether they
are relaxed or not. In the usual case the older write has sent its data and
waits only for its Comp, its slot is free, and relaxed writes behind it run at
the full rate (section 8). Take a TLP of four lines without RO, each of which
waits for a slow Comp, and no older write. The first line sends its data and
frees its slot, the other three hold their data for its Comp, and 61
relaxed lines pass them before the line cutting waits for a slot. With one
more older write that waits for a slow Comp, all four lines hold their data
and 60 relaxed lines pass.

The cancel of section 6.6 is not needed for a relaxed line. It exists so
that a younger write cannot hold a home buffer while it waits for the Comp of
an older write that needs that buffer for its resend. A relaxed line never
waits for an older write. Once it holds a DBID it sends its data, which needs
only a TXDAT L-credit, and the home then frees the buffer. An older retried
write therefore never waits for a relaxed line, and the waits cannot form a
cycle. Two cases are worth stating:

* A relaxed line that holds a DBID when an older write line is retried, or
  that receives its DBID while that write waits for its PCrdGrant, sends its
  data and may complete long before the older write is resent. Lines without
  RO behind it are still cancelled and wait for the resend.
* When RO_ENABLE is cleared while a relaxed line holds a DBID and an older
  write line waits for its resend, the line is no longer relaxed. If it has
  not been picked, it sends WriteDataCancel at its pick as in the base
  revision.

The Orcasta-IOB protocol models document, section 8, checks these rules at
small sizes for ownership, data, order and deadlock. It does not model the
cycle timing of the pick, the crossing of RO_ENABLE or the write slots, and
the bench covers those.

With RO_ENABLE clear, every write line follows section 6.2, and the bridge
behaves exactly as the base revision.


6.9 Issue order
---------------

A line request is ready for its REQ while the rules of sections 6.1, 6.2, 6.5
and 6.6 allow its REQ flit and it has no REQ outstanding. Ready requests take
REQ L-credits in age order, and a ready request is never passed by a younger
request. It therefore waits only for the REQ flits of older requests, each
sent once and once more after each RetryAck, and for L-credits. The same holds
for write data: among write lines that may send their data (sections 6.2 and
6.6), TXDAT flits leave in age order.

Age is the order in which line requests leave the request FIFO. This is the
order of acceptance of section 6, except that the lines of a posted TLP that
passes a waiting non-posted TLP (section 6.4) are older than those lines of
that TLP that had not been cut when it passed.
Tracker entries are taken lowest first, so a TxnID says nothing about age.

At the pins, a request counts as ready from the first cycle in which its own
flit could be on the pins if it had the channel and an L-credit to itself.
From that cycle on, no flit of a younger request on the same channel is on the
pins until the older request's own has been. A flit on the pins before that
cycle was chosen before the older request was ready. The first cycle is
counted from the flit that the request waited for, as listed below.

========================================== ============================== ==================
Request and its last condition             Flit it waited for             First cycle of
                                                                          its own flit
========================================== ============================== ==================
Read behind older writes, REQ              Last older Comp or             5 cycles later
                                           CompDBIDResp
Read behind a cancellable write line, REQ  DBIDResp or CompDBIDResp of    6 cycles later
                                           the older write's resend
Line behind a same-line write, REQ         That write's Comp and its      5 cycles after the
                                           data flit                      Comp or 3 after
                                                                          the data flit,
                                                                          whichever is later
Resend, REQ                                PCrdGrant                      4 cycles later
Resend with a held grant, REQ              RetryAck                       4 cycles later
Line that issues again after a cancel, REQ The later of its cancelled     5 cycles later
                                           transaction's Comp and the
                                           DBIDResp or CompDBIDResp of
                                           the resends it waited for
Any request, REQ L-credits exhausted       REQ L-credit                   4 cycles later
Write data                                 Own DBIDResp or CompDBIDResp   5 cycles later
Write data behind older writes             Last older Comp                6 cycles later
Write data, TXDAT L-credits exhausted      TXDAT L-credit                 5 cycles later
========================================== ============================== ==================

A request that waits for nothing is ready from its allocation. It takes the
REQ flit register in the next cycle unless an older request waits for its REQ,
or was allocated ready in the cycle before, and then waits for them in age
order. The lines of one TLP are allocated in address order, so they issue in
address order whenever the rules let them be ready together, whatever entries
they take.

The wait of a ready request R is bounded. If n REQ flits of older requests are
still to be sent when R becomes ready, R's REQ flit is on the pins at the
latest 4 cycles after the (n + 1)-th REQ L-credit that arrives from then on,
or earlier where credits are held. There are at most TRACKER_ENTRIES - 1 older
requests, each with one first issue and one resend for each RetryAck. With
REQ L-credits returned one every 8 cycles and no older request waiting, R's
REQ flit follows the first credit after it became ready by 4 cycles, whatever
younger requests arrive meanwhile.

7. Resets
=========

7.1 Reset of both domains
-------------------------

After both resets are released, whatever their overlap, the bridge is in its
reset state. Every register holds its reset value, every window is disabled,
both CHI links are in STOP, and no credit is held. ``pcie_rx_ready`` rises no
later than 32 ``clk_pcie`` cycles after the later release. No port accepts a
transfer while the logic behind it is in reset.

7.2 Reset of the PCIe domain alone
----------------------------------

A reset of ``rst_pcie_n`` alone in mid-traffic has the following outcome:

* The PCIe domain enters reset on the third ``clk_pcie`` edge after
  ``rst_pcie_n`` falls, and from the fourth edge ``pcie_rx_ready``,
  ``pcie_rx_np_ready`` and ``pcie_cpl_valid`` are low. A transfer on the first
  three edges is taken as before the reset. Every request in the PCIe domain
  is then lost, no completion starts for any request accepted before the
  reset, and a completion in progress is cut off without its last beat. The
  controller's transaction layer is reset with ``rst_pcie_n`` and discards it.
* Every register returns to its reset value, and UNMAPPED_WR_DROPS and
  POISONED_WR_DROPS are cleared. WRITE_RESP_ERRS and STRAY_RESPONSES keep
  their counts.
* The core domain keeps running. Every write line already in the tracker is
  finished on the CHI port under the rules of section 6, whether it has been
  issued, waits for an older write to the same line, or was cancelled and
  waits to issue again. It sends its data from the write buffer, so the line
  is written. Every read line whose REQ flit has been sent is finished, and its
  CompData is discarded without being counted in STRAY_RESPONSES. Retries and grants are handled as usual, so a read
  that waits for its PCrdGrant is resent. Read lines not yet issued, and every
  line request not yet in the tracker, are dropped and never appear on the CHI
  port.
* The write lines performed are therefore the first n write lines accepted
  before the reset, for some n, so a write is never observable without every
  older write. Which n is not defined. In the ECO revision this holds for the
  set of lines performed, and a relaxed line may be observable before older
  ones in the meantime.
* NODE_ID in the core domain keeps its value from before the reset until the
  drain has finished, so flits in flight keep their SrcID.
* *ECO revision.* RO_ENABLE in the core domain is held in the same way, and
  every write line is finished under the held value. That value may lag a
  CfgWr0 accepted shortly before the reset (section 5.2), and a drain that
  runs with the bit clear is only stricter, so a drain may run under either
  value. A relaxed write line may be performed during the drain before older
  write lines to other lines, as in normal operation. Each of those older
  lines is in the tracker and is finished too, and a relaxed line waits only
  for older lines to its own line, never for an older retried write, so the
  drain still ends. The write lines performed are still the first n
  accepted, and only their order differs. After the drain RO_ENABLE is 0 in
  both domains.
* ``pcie_rx_ready`` stays low until the drain has finished and rises no later
  than 32 ``clk_pcie`` cycles after the later of the release of ``rst_pcie_n``
  and the last flit of the drain on the CHI port.

The first transfer accepted after the reset sees the reset state. A CfgRd0 of
ID returns 0x10B10E1B, a memory read gets UR and a memory write is dropped and
counted as unmapped until a window is enabled. Write slots and completion slots
start afresh, and no slot still owned by a drained request is reused.

7.3 Reset of the core domain alone
----------------------------------

``rst_core_n`` is the reset of the CHI port. The reset that asserts it must
also clear every home node, mesh buffer and crosspoint that can hold a
transaction of this port, so no fabric transaction outlives it. The bridge
keeps no record across the reset, and a response to an old TxnID would be
taken for the new request that holds the entry. A reset of ``rst_core_n``
alone in mid-traffic has the following outcome:

* The core domain enters reset on the third ``clk_core`` edge after
  ``rst_core_n`` falls. From the fourth edge every CHI output is low, the
  tracker is empty, and every L-credit count is zero. A flit sent on the first
  three edges goes to a partner that is itself in reset. CHI inputs are
  ignored until the link is activated again. No line request of a request
  accepted before ``pcie_rx_ready`` fell appears on the CHI port after the
  reset.
* ``pcie_rx_ready`` falls within 8 ``clk_pcie`` cycles of ``rst_core_n``
  falling. A request accepted in those cycles is treated as outstanding.
* Every memory read accepted before ``pcie_rx_ready`` fell either completes as
  usual or is ended with a Completer Abort. In the second case, the completions
  already sent stand, and one Cpl with status CA replaces its next completion,
  with the Byte Count and Lower Address that completion would have had. A
  completion whose first beat has been transferred is always finished.
* Every configuration request and every request answered with UR gets its
  usual completion. Completion order is kept (section 3.6).
* A write accepted before the reset may or may not have been performed, line
  by line. Because the home nodes are reset too, the bench leaves those lines
  out of its memory image.
* Registers, UNMAPPED_WR_DROPS and POISONED_WR_DROPS keep their values.
  WRITE_RESP_ERRS and STRAY_RESPONSES read zero once the cleared counts have
  crossed.
* ``pcie_rx_ready`` rises no later than 32 ``clk_pcie`` cycles after the later
  of the release of ``rst_core_n`` and the transfer of the last completion owed
  to requests accepted before it fell. Neither waits for the rest of a TLP
  whose beats were still arriving when ``pcie_rx_ready`` fell. Those beats are
  taken and dropped once it has risen.

The first transfer accepted after the reset is handled with the settings in
force before it. In the ECO revision this includes RO_ENABLE, because the
core copy follows the PCIe-side register through the reset and is never
cleared by it. Its line requests take fresh tracker entries, and their REQ
flits wait until the TX link is in RUN and the partner has granted credits.
The first flit from the partner is accepted once ``rxlinkactiveack`` is high
and a credit has been granted.


8. Throughput and latency
=========================

The slice moves one 64-byte line per cycle in each direction, which is 64 GB/s
at 1.0 GHz. Reads and writes share the one REQ channel and the single tracker
allocation per cycle, so the figure holds for each direction alone, and mixed
traffic shares one request per cycle. Reads are required to sustain one line
per cycle while the fabric read latency L is at most TRACKER_ENTRIES cycles.
The design does not meet that requirement at L = TRACKER_ENTRIES, and the
table gives the requirement and the bound that the design reaches. The
figures below are those that the bench measures.

===================================================== ==================== =====================================
Figure                                                Specified            Condition
===================================================== ==================== =====================================
Write lines per 1,000 ``clk_core`` cycles             at least 950         4 KB posted writes, CompDBIDResp
Read lines per 1,000 ``clk_core`` cycles              at least 950         4 KB reads, L = TRACKER_ENTRIES
                                                      (not met)
One-line read lines per 1,000 ``clk_core`` cycles     at least 950         Back-to-back 64-byte reads,
                                                      (not met)            L = TRACKER_ENTRIES
Read and write lines together, per 1,000 cycles       at least             Alternating 4 KB writes and reads,
                                                      128,000 / (131 + Lw) L = TRACKER_ENTRIES
                                                      (not met)
REQ and TXDAT flits released by one Comp              within K + 8 cycles  K line reads and K write lines that
                                                      of the Comp          wait for one older write's Comp
Write lines, separate DBIDResp and Comp               about 500            Two RXRSP flits per line
Read header to first REQ flit                         at most 11 cycles    No contention, worst phase
Fabric read latency L that sustains one line a cycle  TRACKER_ENTRIES      Reached: TRACKER_ENTRIES - 4,
                                                      (not met)            31 cycles at 35 entries
===================================================== ==================== =====================================

The read latency is counted in ``clk_core`` cycles from the ``clk_pcie`` edge
that accepts an idle read header to the ``clk_core`` edge that loads its first
REQ flit, at the worst phase between the clocks, with the TX link in RUN and
credits available.

The fabric read latency L is the number of ``clk_core`` cycles at the pins
from the REQ flit to its CompData. An entry is allocated in the cycle its line
request leaves the request FIFO, its REQ flit is on the pins two cycles
later, and the entry can be allocated again two cycles after its CompData is
on the pins. Each read therefore holds its entry for about L + 4 cycles, and
reads sustain one line per cycle only while L is at most TRACKER_ENTRIES - 4.
Above that bound the read rate is about 1,000 x TRACKER_ENTRIES / (L + 4.5)
lines per 1,000 cycles, for example 540 at L = 60 with 35 entries. At
L = TRACKER_ENTRIES this is 886 with 35 entries and 934 with 64, against the
950 that stands for one line per cycle. The shortfall is set by the entry's
hold time alone. Even with a single register at each of the REQ and RXDAT
ports an entry is held for L + 2 cycles, which stays below 950 at
L = TRACKER_ENTRIES for every entry count below 38.

The read rates measured at L = TRACKER_ENTRIES are listed below. The 35-entry
figures are those of the bench's workload and phases runs, and the 64-entry
figures those of the project's own read rate case.

========== =================== ================== ================ =================
Entries    4 KB reads          64-byte reads      Mixed, Lw = 8    1,000 up to
========== =================== ================== ================ =================
35         896 (889 phases)    896                871, bound 921   L = 31
64         941                 940                not measured     L = 60
========== =================== ================== ================ =================

At or below L = TRACKER_ENTRIES - 4 both kinds of read run at 1,000 lines
per 1,000 cycles at every supported entry count.

Mixed traffic is bound by the rule of section 6.2 that a read line waits for
the Comp of every older write line. At each change from writes to reads the
REQ channel is idle for Lw + 3 cycles, where Lw is the latency at the pins from
the last write line's REQ flit to its Comp, so a pair of a 4 KB write and a
4 KB read takes 131 + Lw cycles for its 128 lines. This gives 921 lines per
1,000 cycles at Lw = 8 and reaches 950 only for Lw of 3 or less. The bound is
derived in the Orcasta-IOB Specification, section 9.12.

Read REQs and write data that wait for the same Comp leave together, one flit
per cycle on each of REQ and TXDAT, so neither stream delays the other.

Reads of one line follow the same bound. Each takes one completion
descriptor from its start to its completion record, and TRACKER_ENTRIES + 12
descriptors cover that round trip up to L = TRACKER_ENTRIES - 4. At
L = TRACKER_ENTRIES the descriptors alone would allow about
1,000 x (TRACKER_ENTRIES + 12) / (L + 15) lines per 1,000 cycles, 940 with 35
entries, and the tracker's lower rate binds first.

The workload run prints the figures as ``FIGURE wr_lines_per_kcycle N``,
``FIGURE rd_lines_per_kcycle N``, ``FIGURE rd64_lines_per_kcycle N``,
``FIGURE rd_mps_min_lines_per_kcycle N`` (the least of 4 KB reads at MPS 1, 2
and 4 KB) and ``FIGURE read_latency_cycles N``, and the mixed phase as
``FIGURE mixed_lines_per_kcycle N`` with its bound as
``FIGURE mixed_bound_lines_per_kcycle N``. The phases run prints the least
read rate over the ``clk_core`` phases as
``FIGURE phase_min_rd_lines_per_kcycle N`` and the rate of its reads after
them as ``FIGURE phases_rd_lines_per_kcycle_at_entries N``. The read figures
are taken at L = TRACKER_ENTRIES and judged against the table above by the
sign-off's goals; a run fails only where a read rate leaves the tracker's own
bound, at least 95% of 1,000 x TRACKER_ENTRIES / (L + 4.5) and at most 5%
above 1,000 x TRACKER_ENTRIES / L.

*ECO revision.* Relaxed writes keep the write rate when an older write waits
long for its Comp. The bench writes one line to home B, whose Comp the home
model holds for 600 cycles, followed by 256 write lines with RO set to home
A. It counts those lines written per 1,000 ``clk_core`` cycles from the first
one's REQ flit to the last data flit. The same_line run of the ECO
revision's testbench fails when the figure with RO_ENABLE set is below the
limit in the table.

================================================ ============ ============ ===================================
Figure                                           Specified    Measured     Bench line
================================================ ============ ============ ===================================
Write lines with RO per 1,000 cycles, bit clear  none         293          ``FIGURE ro_wr_lines_per_kcycle_off``
Write lines with RO per 1,000 cycles, bit set    at least 900 955          ``FIGURE ro_wr_lines_per_kcycle_on``
================================================ ============ ============ ===================================

With RO_ENABLE clear the lines fill the write buffer and wait for the slow
Comp, and with it set every one of them is written before that Comp.
