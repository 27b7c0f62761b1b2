=======================
Ivory-SCH Specification
=======================

1. Design
=========

Ivory-SCH is the transmit bandwidth-guarantee scheduler of one 400 Gb/s NIC
port. It takes enqueues of byte counts from the host queue manager, keeps the
backlog, guaranteed credit and surplus deficit of each tenant in eight SRAM
banks, and issues one grant per cycle to the DMA descriptor fetch engine.
Guaranteed picks win over surplus picks, and surplus bandwidth is shared by
weighted round robin on deficit. The ports, handshakes and register map are
given in the interface document.

The block is closed flat as the level ``ivory_sch`` on ASAP7, at 800 MHz on
``clk_core`` under the long-life derates. The register port runs on
``clk_reg`` at 100 MHz, asynchronous to ``clk_core``.

The block is built from the units below. The cell counts are the plan's first
estimates for 1,024 tenants, before scan and repair, and are kept as they were
made.

=================================  =============================================  =======
Module                             Function                                       Cells
=================================  =============================================  =======
``ivory_sch``                      top, reset synchronizers, unit instances       200
``enq_ingress``                    two-entry ingress buffer, head to its bank     300
``bank_pipe`` (8)                  arbitration, read, forwarding, modify,         9,000
                                   write-back, bitmap update
``tenant_ram`` (8)                 wrapper of one 128 x 64 1R1W SRAM macro        0
``elig_bitmap``                    guaranteed and surplus bitmaps                 10,000
``pick_tree``, ``ffs32``           two-stage find-first-set, rotating pointers    16,000
``grant_queue``                    grant FIFO, pick credit, grant port            800
``replenish``                      epoch timer, sweeps, rate-class table          9,500
``reg_bridge``                     ``clk_reg`` side of the register port          300
``reg_block``                      register map, counters, tenant access          3,000
``sync_2ff``, ``reset_sync``,      synchronizer and clock-gate wrappers           600
``clock_gate``
=================================  =============================================  =======

The parameter ``TENANTS`` sets the number of tenants, from 512 to 1,024. The
block is built with 512, the value of the range that brings the cell count
nearest the planned 49,000. It sets the bitmap width, the pick-tree groups and
the rows swept (``ROWS`` = ``TENANTS`` / 8, which is 64 at 512 and 128 at
1,024). Tenant ``t``
lives in bank ``t[2:0]`` at row ``t[9:3]``, so consecutive tenants fall in
different banks. The macros stay 128 x 64 at any setting, and rows at or
above ``ROWS`` are unused.

The first synthesis at full size gave 88,595 cells at 1,024 tenants and 67,520
at 512, well above the first estimates for the banks, the pick trees and the
eight rate-class read ports of ``replenish``. The planned size of the block is
therefore corrected to about 68,000 synthesized cells and about 81,000 routed
cells at 512 tenants, with scan, clock tree and repair. The unit counts of that
first synthesis are given in the following table. They include buffers and
inverters and exclude the eight SRAM macros. No function was cut and nothing
was added to reach a size.

==============================  =============  =============
Units                           1,024 tenants  512 tenants
==============================  =============  =============
``bank_pipe`` (8)               22,845         22,461
``elig_bitmap``                 14,203         7,157
``pick_tree``, ``ffs32``        28,218         14,502
``replenish``                   19,425         19,216
``reg_block``, ``reg_bridge``   2,623          2,634
Ingress, grant queue, top       1,281          1,550
Total                           88,595         67,520
==============================  =============  =============

2. Tenant state
===============

Each tenant has one 64-bit word, laid out as follows.

==============  =======  ====================================================
Field           Bits     Meaning
==============  =======  ====================================================
``backlog``     [23:0]   bytes waiting, 0 to 16,777,215
``credit``      [40:24]  guaranteed credit in bytes, two's complement,
                         -65,536 to 65,535
``deficit``     [53:41]  surplus allowance carried between visits, 0 to 4,095
``weight``      [58:54]  surplus weight, 0 to 31, where 0 gives no surplus
``rate_class``  [63:59]  row of the rate-class table, 0 to 31
==============  =======  ====================================================

The init sweep writes each word with ``weight`` = 1 and all other fields 0,
so a tenant that was never configured receives an equal surplus share.

A tenant is guaranteed-eligible when ``backlog`` > 0 and ``credit`` > 0, taken
as signed. It is surplus-eligible when ``backlog`` > 0 and ``weight`` > 0. A
tenant is eligible when it is either.

3. Operations
=============

A change of a tenant word is an operation in the tenant's bank, which reads
the word, computes a new one and writes it back. The operations compute
the following, where ``shift`` is the SURPLUS_SHIFT register and ``increment``
and ``cap`` are the entry of the word's ``rate_class`` in the rate-class table.

=================  ===========================================================
Operation          New word
=================  ===========================================================
guaranteed grant   size = min(backlog, 4096) if credit > 0, else 0.
                   backlog -= size, credit -= size.
surplus grant      allowance = deficit + (weight << shift).
                   size = min(backlog, 4096, allowance).
                   backlog -= size, deficit = min(allowance - size, 4095).
enqueue            backlog = min(backlog + bytes, 16,777,215).
sweep visit        If credit < cap, credit = min(credit + increment, cap).
                   ``credit`` is signed, ``increment`` and ``cap`` unsigned.
register read      unchanged, and the word is returned to the register block
weight write       weight = data[4:0]
class write        rate_class = data[4:0]
credit write       credit = data[16:0]
deficit write      deficit = min(data[12:0], 4095)
=================  ===========================================================

A guaranteed grant may take ``credit`` below zero, by up to 4,095 bytes, and
the sweep repays it. Note that the sweep never raises ``credit`` above the cap
of the tenant's class, and a credit write can set any value.

A grant whose size comes out as 0 is dropped. Nothing is offered at the grant
port, DROP_COUNT is incremented, the grant's queue entry is released, and the
word and its bitmap bits are written back as for any grant. Because a pick
needs the matching bitmap bit, a size of 0 arises only from a register write
that changes the word after the pick has read that bit.

An enqueue whose sum exceeds 16,777,215 saturates ``backlog`` at that value,
sets ``ERROR.saturated``, loads the tenant into ERROR[25:16] if the bit was
clear, and increments SAT_COUNT. The queue manager bounds its outstanding bytes
per tenant to avoid it, as the integration notes state.

A surplus grant is one visit of the surplus round robin. Each backlogged,
surplus-eligible tenant is visited once per pass of the surplus pointer,
unless it is in flight when the pointer passes it, and receives ``weight << shift`` bytes per visit, plus any carried deficit, so
tenants whose backlogs cover their allowances share surplus bytes in the ratio
of their weights. With ``shift`` at most 7, 31 << ``shift`` stays within 4,096,
so a visit of the heaviest tenant fits one grant.

4. Pick
=======

4.1 Bitmaps
-----------

``elig_bitmap`` holds two bitmaps in flops, G (guaranteed) and S (surplus),
with one bit per tenant. Both reset to 0. The write-back of each operation sends
both bits of its tenant from the final word. Each bit is written only by the
tenant's own bank. The pick clears both bits of its winner at the edge after
the winner is registered, and this clear wins over a bank update of the same
bit at the same edge. The clock of each group of 32 tenants, covering both
bitmaps, runs through one clock gate.

4.2 Pick stages
---------------

The pick has two registered stages. Each bitmap has a rotating pointer, and
at the edge that registers a winner, its bitmap's pointer moves to the winner
plus 1, modulo ``TENANTS``. Both pointers reset to 0.

P1
  reads the bitmap flops and masks the winner registered at the start of its
  cycle and the tenants of the banks held in its cycle (section 5.3). For each
  group of 32 tenants and each bitmap it registers the first and the second
  tenant left, in index order. For the group that holds the bitmap's pointer
  it also registers every tenant left at or above the pointer, and it
  registers the pointer values it used.

P2
  masks again the winner registered at the start of its cycle and the tenants
  of the banks held in its cycle. Each group then offers the first of its two
  registered tenants that is left. P2 takes the first tenant left at or above
  the pointer in the pointer's group, else the offer of the first group above
  that group, else the offer of the first group from group 0. It takes the
  guaranteed winner when there is one, else the surplus winner, and registers a
  valid flag, the winner's tenant and whether it is guaranteed.

A pick is made only while CONTROL.sched_enable is 1, the init sweep has ended
and the grant queue has a free entry (section 6). The round-robin order starts
at the pointer as P1 read it, which can be one pick old.

While no bank is held, the two candidates of each group are enough, because
P2 removes at most one of them, the winner it sees, and the pick is the next
eligible tenant in round-robin order that is not in flight. A bank hold
removes more, and the pick order under a hold is fixed by the rules above as
follows.

- A bank held in the P1 cycle is left out of the P2 that follows, even if its
  hold has fallen by then. A hold that lasts one cycle therefore keeps the
  bank's tenants from two picks.
- A group offers the second candidate when the first is the winner or lies in
  a held bank. When both are removed, the group offers nothing in that cycle,
  even when it holds a third eligible tenant in a bank that is not held.
- No tenant of a bank held in the P2 cycle is picked, and no tenant is picked
  while in flight.

A pick slot can thus be lost while a hold is high. For example, with tenants
0, 1 and 2 eligible in the same bitmap and the pointer outside group 0, P1
registers 0 and 1 for group 0. If tenant 0 is then registered as winner and
bank 1 is held in the next cycle, P2 offers nothing, although tenant 2 is
eligible in a bank that is not held. The reference model follows these
rules cycle by cycle, and the testbench checks the grants of such cases at
the edge that the model gives.

4.3 Grants in flight
--------------------

A tenant is in flight from the edge at which it is registered as winner until
its grant's write-back lands. Between the pick and the pick clear, the P1 and
P2 masks keep it out, and after the pick clear its bits stay 0. Any other
operation on the tenant that writes back while the grant is in flight may clear
its bits but never set them. The bank therefore sends both bits as 0 when the
tenant matches the registered pick winner or a grant operation of the same row
in the bank's stages behind B3. The grant's own write-back sets both bits from
its final word. No tenant ever has two grants in flight.

5. Bank pipeline
================

5.1 Stages
----------

Each bank starts at most one operation per cycle. Its write port follows its
read port three cycles later, so one arbitration per bank serves both ports.
Each bank pipeline has four stages, where edge ``r`` is the edge at which the
SRAM captures the read address.

=====  ==========  ==========================================================
Stage  Ends at     Work
=====  ==========  ==========================================================
B0     edge r      arbitration, read address to the SRAM
B1     edge r+1    read word registered, forwarded from older operations
B2     edge r+2    forwarding from the operation one older, field-write merge,
                   new word computed and registered
B3     edge r+3    write port captures the word, bitmap update and grant result
                   registered
=====  ==========  ==========================================================

5.2 Forwarding
--------------

B1 and B2 forward from the three older operations of the same bank whose
writes land at or after their read, matched by row, and the youngest match
wins. The SRAM model returns unknown data for a read of a row that is written
at the same edge, so a missing forward shows as X in simulation. A register
field write changes only its own field, merged in B2 into the forwarded word.

5.3 Arbitration and bank hold
-----------------------------

B0 chooses one requester per bank in the fixed priority below.

========  ==================================================================
Priority  Requester
========  ==================================================================
1         grant, when the registered pick winner is in this bank
2         sweep visit that is urgent (section 7)
3         register tenant access that is urgent, having waited 32 cycles
4         enqueue at the head of ``enq_ingress``, when its tenant is in this
          bank
5         register tenant access
6         sweep visit
========  ==================================================================

A grant always wins its bank, so a burst of picks in one bank could hold off
the other requesters for as long as its tenants stay eligible. To avoid that,
each bank has a hold, which is raised while its enqueue head has been refused at
least once, while its sweep is urgent, or while its register access is urgent.
While a bank's hold is high, P2 picks no tenant of that bank, so the bank's
next slot goes to the held requester. During the init sweep no operation is
taken.

6. Grant queue
==============

``grant_queue`` holds 8 entries, including the output register that drives the
grant port. A grant result from B3 enters the queue at once, and grants leave
in pick order. The queue counts free entries, from 8 at reset. A pick claims
one entry, and an entry is released when its grant is taken at the port or
dropped. A dropped grant releases its entry at the edge at which it would have
entered the queue. A pick needs an entry that is neither queued nor claimed by
a grant in flight, so the queue never overflows.

7. Replenish
============

The epoch timer counts ``clk_core`` cycles. Its length is EPOCH_LEN, and at
each epoch start the sweep of each bank restarts at row 0. The first epoch
starts at the edge at which the init sweep ends. Each sweep visits rows 0 to
``ROWS`` - 1 once per epoch, in the slots that grants, enqueues and register
accesses leave free, and adds the class increment to ``credit``.

The rate-class table has 32 entries, each a 16-bit increment and a 16-bit cap
in bytes, held in flops behind clock gates. It has one read port per bank,
indexed by the word's ``rate_class`` in B2, and one for register reads. At the
default epoch length, an increment of 1 byte per epoch is 12.5 Mb/s, and
400 Gb/s takes 32,000 bytes per epoch. With the table at its reset value no
tenant receives credit, so all traffic is surplus until the table is written.

A pace counter shared by the banks advances ``ROWS`` times per epoch. Each
cycle it adds ``ROWS`` to an accumulator, and when the accumulator reaches
EPOCH_LEN it subtracts EPOCH_LEN and advances the pace row by one. Both restart
at 0 at each epoch start. A bank's sweep is urgent while its pass is not done
and the pace row exceeds its sweep row by more than 2. The urgency is
registered each cycle from that cycle's pace row and the sweep row after that
cycle's visit. In the cycle that ends at an epoch start only a pass still open
counts. A pass that has not ended when the next epoch starts counts one overrun
in OVERRUN_COUNT, stays urgent until it ends, and is followed at once by the
next pass from row 0. A pass whose last visit is taken at the edge at which the
next epoch starts has ended and counts no overrun. A pass that crosses more
than one epoch start counts one overrun at each, and the missed restarts
collapse into one. The lower limit of EPOCH_LEN is derived in section 12.5.

8. Init sweep
=============

After the core domain leaves reset, the init sweep writes the reset word to all
128 rows of all banks in parallel, one row per cycle, in the 128 cycles that
follow the release edge. It ends at most 130 edges after the release edge, when
STATUS.init_done is set. Until then ``enq_ready`` is low, no pick is made, and
register tenant accesses wait.

9. Register access
==================

``reg_bridge`` registers a request in the ``clk_reg`` domain and raises a
request flag, which passes through ``sync_2ff`` into ``clk_core``.
``reg_block`` captures the request, copies its write flag, address and write
data, performs the access and raises an acknowledge flag, which passes through
``sync_2ff`` into ``clk_reg``. The read data are loaded into a held register
at the edge at which the acknowledge rises, and stay there while it is high.
Address, write data and read data cross as held data qualified by these flags,
in flops without reset. The bridge lowers its request flag and loads
``reg_rdata`` once it sees the acknowledge, and holds ``reg_ack`` high until
``reg_req`` falls. ``reg_block`` lowers the acknowledge once the synchronized
request flag has fallen, and the bridge raises a new request flag only once
the synchronized acknowledge is low.

``reg_block`` holds the access in one of the states below. A request is
captured only in IDLE, while the synchronized request flag is high, the
register domain is out of reset and the core domain reset is released.

=========  ==================================================================
State      Access
=========  ==================================================================
IDLE       no access captured
DECODE     access captured. A direct register access is performed and
           acknowledged at the next edge, and a tenant access waits here for
           the end of the init sweep.
TN_QUEUED  tenant operation waiting for its bank slot
TN_ISSUED  tenant operation in its bank, acknowledged once it has passed B2
ACKED      acknowledged, until the synchronized request flag falls
DRAIN      abandoned by a register reset, its tenant operation still in its
           bank
=========  ==================================================================

A tenant access is an operation in the tenant's bank (section 3). It enters
the bank arbitration at priority 5 and is promoted to priority 3 as section
5.3 states. A read returns the word registered at B2.

The core side of the handshake is the request synchronizer, the access state,
the acknowledge flag, the held read data and the command copy. The core
domain reset alone clears none of them, so an access outlives a core reset as
section 10.3 states. The register domain reset enters ``clk_core`` through a
two-flop synchronizer without reset, and the request synchronizer is cleared
only while that synchronized reset is asserted. The held read data and the
command copy have no reset and load only at the acknowledge and at capture,
through clock gates whose enables leave out the domain reset (section 11).

10. Resets
==========

10.1 Reset synchronizers
------------------------

Every functional flop has a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. Each reset input passes its own ``reset_sync``, which has
two of the kit's DFFASRHQNx1 flops, cleared by the input so that they catch
even a pulse shorter than a clock period, and one output flop. The output flop
drives the domain reset, which therefore changes only at clock edges of its own
domain, as follows.

===========================  ================================================
Event                        Domain reset
===========================  ================================================
reset input falls            asserted at the 1st edge after the fall
reset input rises            released at the 3rd edge after the rise
pulse shorter than a cycle   asserted at the next edge, held for 2 cycles
``test_mode`` = 1            follows the reset input directly
===========================  ================================================

The three synchronizer flops are on no scan chain. The domain reset gates
``enq_ready`` and ``grant_valid`` in the core domain and ``reg_ack`` in the
register domain. It is ORed into the enable of every clock gate except the
two of the held read data and the command copy of ``reg_block``
(section 11), so that the synchronous reset reaches gated registers.

10.2 Transfers at the reset edge
--------------------------------

The ports stop at the same clock edge as the synchronously reset logic. A
transfer that completes at the first edge after a reset input falls is taken by
the port, and the state that holds it is cleared at the next edge, so the
transfer is lost. No transfer completes at a later edge until the domain is
released, and, for the enqueue port, until the init sweep ends. The outcome at
each port is listed in the interface document, section 6.

10.3 Core reset alone
---------------------

``rst_core_n`` resets the ``clk_core`` domain except the core side of the
register handshake (section 9). It resets the ingress buffer, the bank
pipelines, the bitmaps and pick, the grant queue, the replenish state and
rate-class table, and the registers and counters of ``reg_block``. The init
sweep then rewrites all tenant words, so backlogs, credits and configuration
are lost, together with the grants queued or in flight.

The ``clk_reg`` domain is not reset and keeps its request flag, so the
register port goes on working through a core reset and can acknowledge an
access during it. A register access goes on from the state in which the core
domain reset finds it, as follows.

=============================  ===============================================
State                          Outcome
=============================  ===============================================
IDLE                           No request is captured while the reset is
                               asserted. A pending request is captured after
                               the release.
DECODE, TN_QUEUED, TN_ISSUED   The access returns to DECODE and is performed
                               once after the reset, on the reset state. A
                               direct register access completes at the first
                               edge after the release, and a tenant access
                               after the init sweep. A bank operation in
                               flight is cut. With the synchronized request
                               flag low the state goes to IDLE instead, which
                               happens only to a state left from power-up or
                               scan, since the bridge holds the flag until it
                               sees the acknowledge.
ACKED                          The acknowledge stays high and falls when the
                               synchronized request flag falls, as outside a
                               reset. The access is complete, the bridge
                               returns the read data held at the acknowledge,
                               and the access is not performed again.
DRAIN                          The access returns to IDLE, because the reset
                               cuts its bank operation.
=============================  ===============================================

No access completes at an edge at which the core domain reset is asserted.
Each acknowledge therefore belongs to the access that raised it, and each
access is acknowledged once.

10.4 Register reset alone
-------------------------

``rst_reg_n`` resets ``reg_bridge``, so ``reg_ack`` falls and the bridge drops
its request flag. The register-domain reset is synchronized into ``clk_core``,
where ``reg_block`` abandons an access that is queued or not yet acknowledged
and clears its acknowledge flag. A tenant operation already in its bank
completes there but is not acknowledged. The core domain keeps scheduling, and
its registers keep their values. The next request after the reset is a new
access.

10.5 Power-up
-------------

At power-up, and after a scan test, the access state and the acknowledge flag
of ``reg_block`` hold arbitrary values. They are set to IDLE with the
acknowledge low at any ``clk_core`` edge at which the core domain reset is
asserted and either the register domain reset has reached ``clk_core`` or the
synchronized request flag is low (section 10.3). The register domain reset
clears the request flag at the first ``clk_reg`` edge after ``rst_reg_n``
falls, within 10 ns, and the flag and the register domain reset reach
``clk_core`` through their synchronizers within 3 edges (3.75 ns). Both reset
inputs low together for 3 ``clk_reg`` cycles (30 ns), with both clocks
running, therefore meet the rule with margin, and the two resets can then be
released in either order. A shorter overlap can leave an access from the
power-up state to be performed after the reset.

11. Clock gating and scan
=========================

``clock_gate`` wraps the kit's ICGx1 cell, with its ``SE`` driven by
``scan_en``. Its enable is ORed with the domain reset, so that the synchronous
reset loads the gated flops. The gates of the held read data and of the command
copy in ``reg_block`` leave the reset out of the enable, because their flops
have no reset and must keep their values through a core reset. A register group
of 8 or more flops that has an enable is clocked through a clock gate, and
narrower groups use a hold multiplexer. The register ports (``enq_ready``, the
ingress head, the grant output register, ``reg_ack`` and ``reg_rdata``) and the
SRAM clocks stay on ungated clocks.

All functional flops are scan flops (SDFHx, which has only QN). The flow swaps
and stitches them with its own script, into eight ``clk_core`` chains balanced
by placement and one ``clk_reg`` chain, which needs no lock-up latch.

12. Derived bounds
==================

12.1 Enqueue to first grant
---------------------------

The latency is counted from the edge at which the enqueue transfers (edge 0)
to the edge at which its first grant transfers. It applies to an idle tenant
(``backlog`` 0, no grant in flight) that is eligible once the bytes are added,
with no other operation in its bank, no other tenant eligible and
``grant_ready`` high.

====  ==================================  ====================================
Edge  Enqueue                             Grant
====  ==================================  ====================================
0     ingress register
1     B0, read address captured
2     B1
3     B2, backlog added
4     B3, bitmap bit set
5                                         P1
6                                         P2, winner registered
7                                         B0, read address captured
8                                         B1
9                                         B2, size and deductions
10                                        B3, output register, ``grant_valid``
11                                        grant transfers
====  ==================================  ====================================

The latency is 11 cycles, against the bound of 13. The testbench reports it as
``FIGURE first_grant_cycles`` from its latency run. Two cycles remain for route
registers, if placed timing needs them between the west edge, the banks, the
centre and the east edge, and no other stage may be added.

12.2 Grant loop and issue rate
------------------------------

A tenant picked at edge ``e`` writes back at ``e`` + 4, reaches P1 at
``e`` + 5 and can be picked again at ``e`` + 6. The loop is 6 cycles, so at
most 6 tenants are in flight, and at each pick the 5 previous winners are
masked. A pick is therefore made at every edge while at least 6 tenants are
eligible, a queue entry is free, and no bank hold removes every eligible tenant
that is not in flight.

The issue rate is the number of grants transferred over the number of cycles
in which at least 8 tenants are eligible and ``grant_ready`` is high. The
testbench's workload run reports as ``FIGURE grant_rate`` the lowest rate of
three measurements, given in the table below. Each one-bank phase has twelve
tenants of one bank eligible, with weight 31, ``SURPLUS_SHIFT`` = 7 and
``grant_ready`` high, and is counted over 6,000 cycles.

=======================================================  =============  ===============
Eligible tenants                                         512 tenants    1,024 tenants
=======================================================  =============  ===============
Workload, spread over every bank and group               1.000          1.000
Twelve in one bank, backlog loaded before, no enqueues   0.875          0.750
Twelve in one bank, kept backlogged by enqueues          0.700          0.600
=======================================================  =============  ===============

The figures come from the workload run at commit 2480068, at 1,024 tenants
from the same run with the top parameter changed. One grant per cycle is
therefore met only while the eligible tenants lie in more than one bank. A bank
starts one operation per cycle, its replenish sweep takes ``ROWS`` of its slots
in every epoch (64 of 512 cycles at 512 tenants, 128 at 1,024), and the
enqueues that keep its tenants backlogged take slots of the same bank, so the
grants of one bank reach about 1 - ``ROWS`` / EPOCH_LEN less the enqueue
share. 0.700 of 800 M/s is 560 M grants/s, below the 595 Mpps of
minimum-size 400GbE.

A bank hold also removes its own bank's tenants from two picks, and it can
leave a group with no offer while the group holds an eligible tenant in
another bank (section 4.2). A pick slot can therefore be lost in a cycle in
which a hold is high. The workload spreads its tenants over the banks and
groups, and its figure is measured with the holds that its own enqueues raise.

12.3 Grant-queue depth
----------------------

An entry claimed by the pick at edge ``e`` is released by the grant transfer at
``e`` + 5 at the earliest. The free count and its registered check take the
release at that same edge, so the entry can be claimed again by the pick at
``e`` + 6. The check keeps one entry back for the pick registered at the edge
at which it is made, because that pick is counted one cycle later. The span
from a pick to the reuse of its entry is therefore 6 cycles, and one pick per
cycle needs 6 entries. The depth is one more than the span and at least 8, so
up to two cycles of ``grant_ready`` low in a stream cost no pick. A route
register added to the loop lengthens the span by one.

12.4 Enqueue wait
-----------------

An enqueue head that its bank refuses raises that bank's hold from the next
cycle. P2 then registers no winner in the bank, so only the winner registered
in the refusal cycle can still take a slot, and grants take at most 2 slots. An
urgent register access takes at most 1, because the port has one access
outstanding and promotion needs 32 cycles.

After those first two slots, only an urgent sweep and an urgent register access
can refuse the enqueue. At the default epoch length the pace advances every 8
cycles at 512 tenants and every 4 cycles at 1,024. Sweep urgency is registered,
so it takes effect one cycle after the lag reaches 3 rows. The urgent sweep
loses at most one slot to a grant already picked and then takes one slot, so
its lag never exceeds 3. It takes single slots at least 3 cycles apart, except
at an epoch start, where a late pass takes a run of at most 3 slots and the new
pass starts with a lag of at most 1. The longest run of refusals after the
first two slots is therefore the 3 slots of a late pass and the register
access.

An enqueue thus loses at most 2 + 3 + 1 = 6 slots, and enters B0 at most 6
cycles after it is first refused. The bound holds for any EPOCH_LEN of at
least 3 x ``ROWS``, where pace steps are at least 3 cycles apart. Closer pace
steps give longer runs of urgent visits. Near the floor of ``ROWS`` + 8, an
urgent stretch lasts until the pace has stood still for 2 cycles, and the wait
grows to about 2 x EPOCH_LEN / (EPOCH_LEN - ``ROWS``) + 6 cycles, which is 24
at 512 tenants and 40 at 1,024.

12.5 Sweep completion
---------------------

While EPOCH_LEN is at least ``ROWS``, the pace advances at most one row per
cycle. Urgency takes effect one cycle after the lag reaches 3, and the urgent
sweep loses at most one slot to a grant already picked and then takes every
slot, so its lag never exceeds 5 rows (3 at the default). A pass therefore ends
at most 6 rows late, within 8 cycles of the next epoch start (3 rows and 5
cycles at the default), and the next pass starts at once. No visit is ever lost, and each tenant is
credited once per epoch. OVERRUN_COUNT counts these late passes, which occur
only when a bank is kept busy through the end of an epoch.

An urgent sweep gives the bank back only in cycles in which the pace stands
still, and there are EPOCH_LEN - ``ROWS`` of them per epoch. The margin of 8
keeps at least 8 per epoch, so that enqueues and register accesses are served
in every epoch. Software must keep EPOCH_LEN at or above ``ROWS`` + 8, which is
72 for 512 tenants and 136 for 1,024.

12.6 Register access time
-------------------------

The access time is counted from the rise of ``reg_req`` to the rise of
``reg_ack``, outside resets and the init sweep, at the default epoch length.

========================================================  ==========  ========
Step                                                      clk_reg     clk_core
========================================================  ==========  ========
request sampled and registered in ``reg_bridge``          2
request flag synchronized, access decoded                             4
wait for the bank slot (32 + 1 grant + 3 sweep slots)                 36
B0 to B2 and acknowledge flag                                         4
acknowledge synchronized and ``reg_ack`` registered       4
========================================================  ==========  ========

This sums to 60 ns plus 44 core cycles (55 ns), so a tenant access completes
within 12 ``clk_reg`` cycles. A direct register access skips the bank and
completes within 7.

13. Floorplan
=============

13.1 Die and regions
--------------------

The die is twice as wide as tall. The core is set from a utilization of 52%,
taken as the synthesized standard-cell area plus the eight macros over the core
area, and is fixed at RTL freeze. The first estimate follows.

===============================  ==============
Quantity                         Value
===============================  ==============
standard cells                   5,800 um^2
macros, 8 x 8.36 x 33.6 um       2,247 um^2
core at 52%                      15,475 um^2
core, 2 : 1                      176 x 88 um
===============================  ==============

The core is divided into three regions from west to east. Each region's
density, its standard-cell area over its row area, is at most 60% at the start
of placement, since the whole-core figure hides a crowded centre. The outer
regions are set by the macro pairs and the well-tap rule (section 13.2), and
the centre takes the rest of the width.

=======  =======  ==================================================  ========
Region   Width    Contents                                            Density
=======  =======  ==================================================  ========
west     45 um    banks 0, 1, 4 and 5, ``enq_ingress``                29%
centre   86 um    ``elig_bitmap`` and ``pick_tree`` as one block,     59%
                  ``replenish``, ``reg_block``, ``reg_bridge``
east     45 um    banks 2, 3, 6 and 7, ``grant_queue``                29%
=======  =======  ==================================================  ========

The centre density takes the first estimate of 4,440 um^2 for the centre units.
The floorplan check measures the regions at global placement, and a centre
above 60% is corrected by moving the region boundaries, not by the whole-core
utilization.

13.2 Macros and taps
--------------------

Each outer region has two macro pairs, one flush with the north core edge and
one with the south. The macro at the outer end of a pair is flush with the
west or east core edge. West macros are mirrored (MY) and east macros are not,
so that every pin edge faces the centre. The bank logic of the outer macro sits
in the gap between the two macros of its pair, and that of the inner macro in
the rows in front of it.

The tap pattern of the kit places no well tap in a row segment shorter than
14 um between macros. The gap between the two macros of a pair is therefore
at least 14 um plus the row halos on both sides. The flow also uses the tap
cell as the end cap of every row segment, so each segment holds a tap at both
ends as well. With a row halo of 2 um, each outer region needs the following
width.

===================================  ========
Item                                 Width
===================================  ========
outer macro                          8.36 um
halo, gap rows, halo                 18 um
inner macro                          8.36 um
halo and rows for the bank logic     10 um
outer region                         about 45 um
===================================  ========

Between the north and south pairs, 88 - 2 x 33.6 = 20.8 um of height remains,
and 16.8 um of rows after the halos, which is above 14 um. No row segment lies
outside a macro on its north, south or outer side, because the macros are flush
with those core edges.

13.3 Pins and layers
--------------------

The enqueue pins are placed in the middle of the west edge, between the macro
pairs, with ``enq_ingress`` behind them. The grant pins and ``grant_queue``
are placed in the middle of the east edge, and the register pins and
``reg_bridge`` in the middle of the north edge. Clocks, resets, ``test_mode``
and scan are on the south edge.

Signals route on M2 to M7. The power grid has its rails on M1 and M2 and its
straps on M8 and M9. Any lower strap level that the via stacks or the SRAMs'
M4 pins need is recorded with its reason in the power-grid script. Static IR
drop is held within 2% per rail, taking 2 mW per SRAM with both ports active
in every cycle.

14. Clocking
============

The ``clk_core`` trunk runs from the south pin to a tap in the centre region
and to one tap in each outer region, in the strip between its macro pairs.
Every clock net that drives a buffer, an inverter or a clock gate is a trunk
and routes on M6 and M7 only, with via stacks at its pins. Only nets that drive
registers and SRAM clock pins alone may use lower layers. The trunk buffers are
placed by script. The tree builder builds the leaves below the taps, with all
gated nets named to it, and gated branches are then balanced against free ones.
The outer taps are fed through a repeater halfway along the trunk. The
route guides of the trunk nets of both clocks are lifted to M6 and M7 before
detailed routing. After routing, the balance is checked again on
extracted wires, and a tap, clock
gate or register tree whose earliest tenth of sinks lies more than 55 ps
before the latest sink gets delay buffers ahead of it, as long as the latest
sink below it stays within 340 ps. The SRAM clock pins join the
register tree, and port registers stay on ungated leaves. The ``clk_reg`` trunk runs on M6 and M7 from the south pin to
``reg_bridge`` and follows the same rules.

The clock slew limit holds at every pin of both clock networks, in both
modes and at every corner. Once the tree is built, the driver of each clock
net with a pin over its target on estimated wires (48 ps at the sinks,
36 ps at the pins of clock buffers and clock gates, whose nets gain the most
wire in the detailed route) gets the next stronger cell. A buffer that is
already the strongest gets a twin on its input net, which takes half of its
loads, except the trunk's taps and repeaters and the register-tree roots
below the taps, which the balance delays as one group. A net that still has
a pin over the limit and whose driver takes no twin is split by a buffer in
front of the half of its loads on the far side of their longer axis, and a
clock net driven straight from its port gets a buffer at the pin. On
extracted wires in the repair stage, the driver of each clock net with a pin
over 52 ps gets the next stronger cell, and no net is added there. Each
SRAM's two clock pins (50 fF) are driven by a BUFx24.

The clock and slew targets are as follows. Skew and insertion delay are
measured at every sink of ``clk_core``, including the SRAM clock pins.

=====================  ==========
Target                 Value
=====================  ==========
``clk_core`` skew      80 ps
insertion delay        350 ps
clock slew             60 ps
data slew              120 ps
=====================  ==========

15. Timing budgets
==================

At the slow corner (SS, 0.63 V, 100 C) late cell delays are 11% longer, from
5% OCV and 6% end of life, and clock paths take a 3% early derate for hold at
both corners. The cycle is budgeted as follows.

======================================================  ==========
Item                                                    Budget
======================================================  ==========
clock period                                            1,250 ps
setup uncertainty                                       -35 ps
scan flop setup                                         -30 ps
derate of the unshared clock path between regions       -46 ps
remainder, derated                                      1,139 ps
remainder, underated (/ 1.11)                           1,026 ps
scan flop clock to QN (103 to 125 ps)                   -111 ps
logic and wire per cycle, underated                     915 ps
======================================================  ==========

An SRAM read arrives about 255 ps after the clock, from 218 ps with 10% for
its typical-only view and the end-of-life derate, so B1 has about 800 ps of
underated logic and wire after it. Each pick stage is about 12 gate stages,
which fits in RVT and LVT. SLVT is used only where a path needs it, within 35% of
instances. Hold is checked at both corners with 8 ps of uncertainty, and the
SRAM inputs need about 50 ps of hold.

The port budgets leave about 550 ps from a west input pin to ``enq_ingress``
and about 450 ps from ``grant_queue`` to an east output pin. The register port
runs at 10 ns with 4 ns external on each side.
