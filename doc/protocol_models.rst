===============================
Orcasta-IOB protocol models
===============================

1. Models
=========

The tracker's ordering, hazard and retry rules (plan, section 4) are checked
with two Murphi models before the tracker RTL is written. The message model
checks the rules against CHI home nodes one message at a time. The pipeline
model checks the tracker's one-cycle allocate, match and issue stage clock by
clock. Both are explicit-state models checked with Rumur, sized at the
smallest configuration in which requests collide.

1.1 Message model
-----------------

``murphi/iob_messages.m`` holds one or two tracker slices (requesters) and two
home nodes. Every flit is a message that can be delivered in any order, so
DBIDResp, Comp, RetryAck and PCrdGrant overtake each other freely. A message
that arrives at an entry in a state that does not expect it is an error.

The tracker side follows the ordering rules exactly. Each entry holds its
kind, line, phase and, for a write, its DBID and its Comp and data-sent bits.
Age is the allocation order. The phases are listed in the following table.

==============  ================================================================
Phase           Meaning
==============  ================================================================
``WAIT``        Allocated, REQ not yet sent
``SENT``        REQ in flight or accepted by the home, waiting for a response
``RETRIED``     RetryAck received, waiting for a PCrdGrant
``ACCEPTED``    Write holding a DBID, data not yet sent or Comp not yet received
``CANCELLED``   WriteDataCancel sent, Comp of the cancelled transaction owed
``HELD``        Cancelled write waiting for the older write's DBIDResp
==============  ================================================================

Each home has a fixed number of buffers. A request with AllowRetry set takes
a free buffer or gets RetryAck. A buffer that frees is reserved for a
requester that holds a retry, and PCrdGrant is sent. A resend without
AllowRetry takes its reserved buffer. A write gets CompDBIDResp, or DBIDResp
with a separate Comp at any later point. A read is answered with CompData
from memory, but it is held behind a same-line write that the home has
completed and whose data has not arrived. PCrdType is the request kind.

A PCrdGrant that finds no entry of its home and kind in ``RETRIED`` is kept,
as in the RTL, by the lowest live entry of that home that keeps no grant. The
entry keeps it after it retires and is not allocated again until a RetryAck
of that home and kind takes it. The model asserts that such an entry always
exists.

Both resets are included. A core reset clears the tracker, the flits in
flight both ways and every home buffer, retry and credit of that requester,
since the link partner is reset with the port. A PCIe reset starts a drain in
which no read issues and every unissued read is dropped. Every write in the
tracker stays, and it issues, is retried or cancelled and sends its data
under the usual rules. Issued reads finish, and traffic starts again once the
tracker is empty. Each reset fires at most once, only while traffic is live, and every
start state that leaves it out is also checked.

1.2 Pipeline model
------------------

``murphi/iob_tracker_pipe.m`` is the tracker stage at register level. One
rule firing is one edge of ``clk_core``. Its inputs in a cycle are a line
request at the FIFO head, one RXRSP flit and one RXDAT flit, each chosen
freely among those the fabric owes, and whether a REQ credit is free. The
tables are listed below.

=====================  =========================================================
Table                  Content
=====================  =========================================================
State                  ``FREE``, ``WAIT``, ``SENT`` or ``ACCEPTED`` per entry
Kind and line          Read or posted write, line address
Comp, data sent        Per write entry
Hazard mask            Per entry, older live writes to the same line
Older-write mask       Per entry, every older live posted write
Age row                Per entry, every older live entry of either kind
=====================  =========================================================

In one cycle the new request is matched against every live entry, its masks
and age row are written and it may win REQ arbitration. REQ and TXDAT are
granted oldest first. An entry is granted when it is ready and no entry
marked older in its age row is ready. The new request is younger than every
live entry, so it issues in its allocation cycle only when no waiting entry
is ready and a REQ credit is free. Allocation takes the lowest free entry.
Responses, TXDAT and retirements are applied in the same edge. Only two
bypasses exist, as the plan states them: allocation may take an entry that
retires in the same cycle, and the new request may issue in its allocation
cycle when its match is empty. A response seen in a cycle makes a waiting
entry ready in the next cycle only.

The constant ``OLDEST_FIRST`` set to false restores the lowest-index REQ and
TXDAT picks of release 1.1, with waiting entries still ahead of the new
request. The ``pipe_lowest_first`` run uses it to show that the age checks
of section 2 see that pick.

2. Checked properties
=====================

The properties below are checked in every reachable state or at the step
where they apply. Deadlock is Rumur's stuck-state check. The liveness
property requires that from every reachable state a state is reachable in
which every request has retired and the homes hold nothing.

======================  ===========================================  ===========
Property                Check                                        Model
======================  ===========================================  ===========
Ownership               A home buffer owes responses to one          Message
                        transaction per TxnID, a write holding its
                        data owns its buffer, credits are conserved
                        across homes, flits and held grants
Ownership               No entry is allocated twice, no mask bit     Pipeline
                        names a free entry, a free entry owes no
                        response
Data                    Same-line writes reach memory in program     Message
                        order, and at the end memory holds the last
                        write of every line that no reset dropped
Order                   A write's data reaches memory only after     Message
                        the home completed every older write, a
                        read is issued only after Comp of every
                        older write and observes every older
                        same-line write, and Comp at the tracker
                        matches the home's completion
Order                   A write performed at a home implies that     Message
                        every older write of its requester was
                        performed or is still owed
Order                   Hazard and older-write masks and age rows    Pipeline
                        equal program order in every cycle, REQ and
                        TXDAT never leave ahead of an older write
Order                   No ready entry is passed by a younger one    Pipeline
                        for REQ or TXDAT, the new request issues at
                        once only when no older entry is ready, and
                        neither a free REQ credit nor TXDAT is left
                        unused while an entry is ready for it
Deadlock                No stuck state, every request completes      Both
======================  ===========================================  ===========

The model keeps the oldest write that left the tracker without being
performed, which only a drain with writes dropped can produce. The property
then requires that no line holds a younger write of that requester. A core
reset clears the record, because the homes lose that requester's writes with
it.

3. Sizes and results
====================

The runs and their sizes are given in the following table. ``make model``
runs each of them. A run with a rule switched off must fail, and the failure
is the counterexample of section 4. The times were measured with
``THREADS=4`` on a shared machine in one ``make model`` run, which took
7 min 39 s with generation and compilation of all fifteen runs (section 8.2),
and each time covers the check and the liveness pass only. A failing run stops
at the first error that a thread reaches, so its state count and trace vary
from run to run.

=================================  =======================================================  ==========  =====  ===============
Run                                Size                                                     States      Time   Result
=================================  =======================================================  ==========  =====  ===============
``messages``                       2 requesters, 2 homes of 1 buffer, 2 entries,            1,281,998   79 s   Pass
                                   2 requests each, 2 lines (one per home)
``messages_resets``                1 requester, 2 homes of 1 buffer, 2 entries,             381,022     9 s    Pass
                                   3 requests, 3 lines, one core and one PCIe reset
``messages_no_cancel``             As ``messages``, cancel rule off                         745,176     16 s   Deadlock
``messages_one_home_no_cancel``    As ``messages_resets`` without resets, cancel rule off   1,959       0 s    Deadlock
``messages_resets_drop_writes``    As ``messages_resets``, drain drops unissued writes      22,573      0 s    Invariant fails
``pipe``                           3 entries, 2 lines, 5 requests, REQ credit free or       13,586      9 s    Pass
                                   not in each cycle
``pipe_no_masking``                As ``pipe``, retire not masked into the new row          1,720       0 s    Invariant fails
``pipe_lowest_first``              As ``pipe``, REQ and TXDAT picks lowest index first      389         0 s    Assertion fails
=================================  =======================================================  ==========  =====  ===============

The first message configuration with 3 requests each, 3 lines and both resets
ran for 30 minutes without finishing and was cut down to the two message runs
above. Together they cover both DR-04 cases of the design review (one home of
one buffer, and two homes with two requesters crosswise) and both resets.

4. Counterexamples and bench cases
==================================

Every counterexample below becomes a directed bench case. Requests are
numbered in arrival order, lines are named by letter, and homes by number.

4.1 Comp ahead of DBIDResp
--------------------------

A write to line A issues, and the home answers with DBIDResp and then a
separate Comp. The fabric delivers Comp first, while the entry is still in
``SENT``. The first model rejected it as unexpected, which in the RTL would
drop the Comp as stray and leave the write waiting forever. The rule was
changed so that a write in ``SENT`` accepts Comp.

Bench case ``comp_before_dbid``: one 64-byte posted write, the home model sends
Comp two cycles before DBIDResp. The write must retire with its data sent,
``STRAY_RESPONSES`` must stay 0, and the memory image must hold the data.

4.2 Issue during drain
----------------------

An older write W to line A and a younger read R of line A are both waiting
when ``rst_pcie_n`` is pulsed. The first drain rule dropped W, and R then
issued and read the line without W. The rule was changed so that no read
issues once the drain has begun, which drops R, and W is now kept as
section 4.7 describes.

Bench case ``pcie_reset_unissued``: a posted write to line A held behind a
same-line write that the home delays by 1,000 cycles, then a read of line A,
then ``rst_pcie_n``. The second write must issue during the drain and reach
memory, and the read must not appear on ``chi_req_``. A 4 KB write in the
first cycle after ``pcie_rx_ready`` returns must reach memory intact.

4.3 Stale Comp after WriteDataCancel
------------------------------------

Lines A and B are both on home 0, which has one buffer. Read 0 of line A
holds the buffer, so write 1 to line B is retried. The read completes, and
write 2 to line A takes the freed buffer before the grant does. Its DBIDResp
arrives while write 1 waits for its grant, so it is cancelled. The home then
completes the cancelled transaction with Comp. If the entry reissues at once,
that Comp arrives at an entry that no longer expects it, or completes the
reissued transaction. The ``CANCELLED`` phase was added to close this.

Bench case ``cancel_then_comp``: one home of one buffer with separate DBIDResp
and Comp, a read of line A, a write to line B retried, a write to line A that
is cancelled. The cancelled write must reissue only after the home's Comp for
the cancelled transaction, and the memory image and ``STRAY_RESPONSES`` (0)
are checked.

4.4 DR-04 with one home
-----------------------

Without the cancel rule, write 0 to line A and write 1 to line B are both
sent to home 0, which has one buffer. Write 1 reaches the home first, gets
CompDBIDResp and holds the buffer, with its data held for write 0's Comp.
Write 0 gets RetryAck and waits for a PCrdGrant that never comes. The model
reports a stuck state after 8 steps. With the cancel rule, write 1 sends
WriteDataCancel and every run passes.

Bench case ``retry_one_buffer``: a home model with one write buffer that takes
the second line of a 2-line write first and retries the first. Watchdog of
2,000 cycles, memory image and write order checked.

4.5 DR-04 crosswise
-------------------

Without the cancel rule, requester 0 writes line B (home 1) and then line A
(home 0). Requester 1 writes line A and then line B. Both younger writes take
their home's only buffer, and both older writes are retried. Each older write
waits for a buffer that the other requester's younger write holds, and each
younger write holds its data for its own older write's Comp. The model
reports a stuck state after 20 steps.

Bench case ``retry_crosswise``: the DR-04 case of the design review, with a
home model of two buffers that retries the first line of an 8-line burst
while the younger lines hold both buffers. The bench has one slice, so the
second requester is the home model holding a buffer for a second initiator.
Watchdog, memory image and order are checked.

4.6 Retire and match in one cycle
---------------------------------

In the pipeline model, a read of line A is entry 0. A write to line A is
allocated in entry 1 and issues. DBIDResp arrives, and in the next cycle the
write sends its data while its Comp arrives, so it retires. In that cycle a
read of line A arrives and takes entry 1. If the new hazard row keeps the bit
of the retiring entry, the read waits on its own entry forever. The rows are
therefore written with the retiring entries masked out.

Bench case ``retire_reuse_same_line``: the four cycles above at the tracker,
with the fabric model returning DBIDResp and Comp at fixed delays so that Comp
lands in the cycle the data leaves and the next same-line read is at the FIFO
head. The read must issue within 2 cycles.

4.7 Write dropped in drain
--------------------------

With unissued writes dropped in the drain (run
``messages_resets_drop_writes``), write 0 to line A and write 1 to line B are
allocated, and write 1 issues first, as any ready write may. ``rst_pcie_n`` is
pulsed while write 0 waits, and the drain drops it. Write 1 then gets its
DBIDResp and sends its data, since no older write is left to wait for, so line
B is written without line A. The model reports a violation of the new order
property after 9 steps. In the RTL the same happens to a write held by the same-line rule or
cancelled and waiting to reissue. The drain therefore keeps every write, and
``messages_resets`` passes with that rule.

Bench case ``pcie_reset_held_write``: writes W1 and W2 to line A and W3 to
line B, with separate Comp delayed by 300 cycles, so that W2 waits behind W1
while W3 holds its DBID, then ``rst_pcie_n``. W2 must issue during the drain,
W3 must send its data only after the Comp of W2, and the memory image must
hold all three writes.

4.8 Younger entry picked for REQ
--------------------------------

With the lowest-index picks (run ``pipe_lowest_first``), read 0 of line B
takes entry 0 in a cycle without a REQ credit and waits. Read 1 of line A
arrives with a credit, so read 0 issues and read 1 waits in entry 1. CompData
for read 0 arrives in a cycle without a credit, and read 2 of line A takes
entry 0 as it retires. When the credit returns, reads 1 and 2 are both ready
and the pick grants entry 0, so read 2 passes read 1. The model reports the
assertion that no ready request is passed by a younger one after 4 steps.
Under steady REQ credit pressure with low entries refilled, the same pick can
hold read 1 without bound. The oldest-first picks grant read 1, and ``pipe``
passes.

The bench case for this counterexample is a read in a high entry held
without a REQ credit while low entries retire and are refilled by new reads,
with credits returned one at a time. The read in the high entry must issue
at the first credit, ahead of every read allocated after it, and every REQ
flit must follow allocation order among the requests that were ready
together.

5. Decisions
============

The models fixed the following points, which the specification must state.

#. A write in ``SENT`` accepts Comp before DBIDResp, and retires once it has
   both Comp and sent its data.
#. A cancelled write whose Comp has not arrived keeps its entry until the
   Comp of the cancelled transaction arrives. That Comp is an expected
   response, not a stray one. It then waits for the older write's DBIDResp
   and reissues with a fresh AllowRetry.
#. On cancellation the entry clears its DBID and Comp bits, and a Comp that
   arrived with CompDBIDResp before the cancel completes nothing.
#. A cancelled write reissues only when no older write still waits for its
   DBIDResp after a RetryAck. A write that has never issued is not held back
   by an older retried write, but is cancelled as soon as its DBIDResp
   arrives while one exists.
#. From the first cycle of a drain no read issues, and reads in ``WAIT`` are
   dropped. Writes in ``WAIT`` or ``HELD`` stay, and every write issues, is
   retried or cancelled and sends its data under the usual rules. An entry
   waiting for PCrdGrant is an issued transaction and is resent, because a
   dropped one would leave a home buffer reserved for a request that never
   comes.
#. No write is dropped in a drain. The line writes performed for requests
   accepted before a PCIe reset therefore form a prefix of those requests'
   line writes in stream order, and a younger write is never visible without
   an older one. In the ECO revision the prefix rule still holds, but a
   relaxed write may be visible before older ones while the drain runs
   (section 8).
#. A PCrdGrant that finds no waiting entry of its node and type is held, and
   the held count never exceeds the home's buffer count. It is kept by a live
   entry of its home that keeps no other grant, which always exists, and that
   entry is not allocated again until a RetryAck takes the grant.
#. A new request's hazard and older-write rows are written with every entry
   that retires in the same cycle masked out. The new request issues in its
   allocation cycle only when its match against all entries live at the start
   of the cycle is empty, and a response affects eligibility one cycle later.
#. Allocation takes the lowest entry that is free or retires in the cycle.
   REQ takes the oldest ready entry, and the new request issues in its
   allocation cycle only when no older entry is ready. TXDAT takes the oldest
   ready write. A cycle without a REQ credit issues nothing and leaves no
   state behind, so the same oldest entry is granted at the next credit.

6. Limits
=========

The message model leaves out the following:

* the PCIe side, the request FIFO and the completion assembler, since lines
  reach the tracker in order and completions are not part of the rules;
* L-credits and link activation, because a flit is delivered whenever the
  model chooses to;
* RespErr, poisoned and unmapped requests, which change no order;
* more than one PCrdType per request kind, and a home that retries when a
  buffer is free;
* runs with two requesters and resets together, and with two buffers per
  home, which exceeded the time limit.

The pipeline model leaves out the following:

* retry, PCrdGrant and WriteDataCancel, which the message model covers, so
  resends never compete with first requests in the REQ pick, and no entry
  holds a grant that keeps it from the free-entry pick;
* DBID values, payload reads, resets and the drain;
* every field but kind and line, and sizes beyond 3 entries, 2 lines and 5
  requests against the 35 entries as built;
* the two-cycle REQ path. The RTL picks in one cycle and loads the REQ flit
  register in the next, and decides the fast path in the allocation cycle.
  The model picks and issues in one step, so the terms that keep an entry
  picked last cycle, or allocated ready last cycle, from being passed are not
  checked, nor is a credit that is taken one cycle late;
* the REQ credit count. A credit is free or not in each cycle at the model's
  choice, which covers every return pattern of the counter but not its
  bound. TXDAT credits are left out, and a ready write always sends;
* age bits for pairs with a free entry. The RTL keeps one bit for every pair
  and masks free entries where the bits are used, while the model clears an
  entry's column when it retires;
* the bound on the wait for REQ. The model checks that no ready request is
  passed by a younger one, and its liveness property only requires that every
  request can complete, so the wait for at most TRACKER_ENTRIES - 1 older
  entries is not checked as a bound.

7. Running
==========

The models run outside CI with ``make -f murphi/model.mk model``, or
``make model`` from the top-level Makefile that includes it. Rumur comes from
the Debian package ``rumur``. ``THREADS`` sets the checker threads (default 4
when the file is used alone). Output goes to ``build/model``, or to the folder
that ``MODEL_OUT`` names, with one ``.log`` and one ``.result`` line per run,
and the target fails when a passing run finds an error or a run with a rule
switched off does not.
``make model`` includes the runs of the ECO revision (section 8), and
``make model-eco1`` runs those alone.


8. Relaxed Ordering (ECO revision)
==================================

The ECO revision adds the Relaxed Ordering rule of the Orcasta-IOB Interface
Specification, section 6.8, to the message model. The change is kept as a
patch in ``eco/``, and make applies it to a copy of ``murphi/iob_messages.m``
under ``build/model/eco1`` before the ECO runs. The base model and its runs
are unchanged.

8.1 Changes to the message model
--------------------------------

Each write draws its RO attribute at allocation, and each requester holds
RO_ENABLE as the tracker sees it. A write is relaxed while both are set. The
changes are the following:

* The choice between data and WriteDataCancel is made in one step, when the
  write's data goes, as the tracker decides at its TXDAT pick. A write that
  holds a DBID cancels in that step when an older write waits for its resend
  and the write is not relaxed. RetryAck and DBIDResp no longer cancel at
  once, so a retry that ends before the step leaves the write uncancelled.
* The data of a relaxed write goes as soon as it holds its DBID, and a
  relaxed write is never cancelled. A relaxed write that was cancelled
  before the bit was set issues again without waiting for the older write.
  Every other write still waits for Comp of every older write, relaxed ones
  included, and a read still issues only after those Comps.
* A relaxed write keeps the same-line wait at issue.
* A configuration write may flip RO_ENABLE in any state outside a drain, a
  given number of times (``RO_WRITES``). The tracker reads the value live, so
  it also acts on writes already waiting. A PCIe reset keeps the value through
  the drain and clears it when the drain is done.
* RO is drawn only for a write that has an older write live at allocation.
  For any other write it changes no guard and no check, so those states are
  duplicates and are left out.

The check at the home that a write's data is observable only after every
older write has been committed is kept for writes sent without relaxation.
For data sent relaxed it is narrowed to older writes of the same line. Every
other invariant of section 2 is unchanged, so ownership, data, the read order,
the drain prefix and deadlock are checked as in the base model. Two covers
must be reached in every passing run: a relaxed write that sends its data
while an older write is not yet committed, and a relaxed write whose data is
at its home while an older write waits for its resend.

8.2 Runs
--------

The ECO runs, their sizes and results are listed below. Every home has one
buffer. The figures are those of one ``make model`` run with ``THREADS=4`` on
a shared machine, with the message model that keeps a PCrdGrant ahead of its
RetryAck (section 1.1) and the oldest-first picks; each time covers the check
and the liveness pass. The whole ``make model`` run, with generation and
compilation of all fifteen runs, took 7 min 39 s.

=================================  ======================================================  ==========  =====  ===============
Run                                Size                                                    States      Time   Result
=================================  ======================================================  ==========  =====  ===============
``eco1_messages``                  2 requesters, 2 homes, 2 entries, 2 requests each,      2,201,112   145 s  Pass
                                   2 lines, RO_ENABLE set
``eco1_messages_resets``           1 requester, 2 homes, 2 entries, 3 requests, 3 lines,   1,667,744   50 s   Pass
                                   one core and one PCIe reset, RO_ENABLE set, one
                                   configuration write that may clear it
``eco1_messages_switch_on``        1 requester, 2 homes, 2 entries, 3 requests, 3 lines,   253,012     7 s    Pass
                                   RO_ENABLE clear, one write that may set it
``eco1_messages_three``            1 requester, 1 home, 3 entries, 3 requests, 3 lines,    373,810     10 s   Pass
                                   RO_ENABLE set
``eco1_messages_no_hazard``        1 requester, 2 homes, 2 entries, 3 requests, 3 lines,   1,137       0 s    Assertion fails
                                   RO_ENABLE set, relaxed writes skip the same-line wait
``eco1_messages_not_waited``       As ``eco1_messages_no_hazard``, younger writes do not   19,857      0 s    Assertion fails
                                   wait for relaxed ones instead
``eco1_messages_no_cancel``        As ``eco1_messages_no_hazard``, no write is cancelled,  3,177       0 s    Deadlock
                                   with or without RO, instead
=================================  ======================================================  ==========  =====  ===============

A failing run stops at the first error that a thread reaches, so its state
count varies from run to run. Without the size cut of section 8.1,
``eco1_messages`` reached 6,863,718 states in 418 s with ``THREADS=4``,
with the cancel still made at RetryAck and DBIDResp, and was over the
five-minute limit.

From the change that kept early grants in the message model until release
2.0, two hunks of the ECO patch did not apply, and ``make model`` stopped at
the patch, so the ECO runs were not run for releases 1.0 and 1.1. Continuous
integration does not run the models. The patch was then rebased without a
change to its rules, and the runs above are its first results on the current
message model.

8.3 Counterexamples
-------------------

In ``eco1_messages_no_hazard``, write 0 and a relaxed write 1 go to line A.
Write 1 issues first, gets its DBIDResp and sends its data, and the home
writes line A before write 0 has been committed. In
``eco1_messages_not_waited``, write 0 to line C completes while a relaxed
write 1 to line A has not yet issued. Write 2 to line B, without RO, then
sends its data and is written while write 1 is not committed. Both show that
the checks see the two rules that the relaxation must keep. The bench cases
``ro_same_line`` and ``ro_behind`` cover them in the RTL.

In ``eco1_messages_no_cancel``, writes 0 and 1 without RO go to two lines of
home 0. Write 1 takes the only buffer with CompDBIDResp and holds its data
for write 0's Comp, and write 0 is retried and waits for a PCrdGrant that
never comes. This is the one-home case of section 4.4, so the cancel stays
for every write without RO. With the exemption confined to relaxed writes,
``eco1_messages_three`` passes at the same home of one buffer, where a
relaxed write that takes the buffer sends its data and frees it. The bench
cases ``ro_retry_pass``, ``ro_retry_base`` and ``ro_retry_one_buffer`` cover
the exemption in the RTL.

8.4 Limits
----------

The ECO runs leave out what section 6 lists for the message model. They also
leave out the following:

* the pipeline model, which is not extended for the ECO revision. Its order
  check, that TXDAT never leaves ahead of an older write, does not hold for
  relaxed writes, and it has no RO bit, no RO_ENABLE and no TXDAT pick. The
  cycle timing of the pick and of the gate on the readiness terms is covered
  by the bench cases ``ro_retry_window`` and ``ro_switch_on`` and by the
  ``random`` run with RO_ENABLE set;
* the cycles between the pick and the data flit, since the data step in the
  model is the pick and the flit at once;
* RO on reads, which the rule ignores;
* the crossing delay of RO_ENABLE, since the tracker in the model sees a new
  value at once. Writes accepted before the change may follow either value in
  the RTL, and the model covers both by letting the value flip in any state;
* configuration writes with two requesters, and more than one configuration
  write per run, which are kept out for time;
* more than three entries or requests in one requester, and two buffers per
  home;
* the limit that the write buffer's in-order ring puts on relaxed writes
  (Orcasta-IOB Interface Specification, section 6.8), since the model holds no
  write slots.
