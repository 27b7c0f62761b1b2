===================
Ivory-SCH Interface
===================

Ivory-SCH has four port groups, one on each edge of the block. The enqueue
port on the west edge takes byte counts from the host queue manager, the grant
port on the east edge hands byte budgets to the DMA descriptor fetch engine,
and the register port on the north edge runs on its own clock. Clocks, resets
and scan enter on the south edge. Tenant IDs are 10 bits wide at the ports for
any setting of ``TENANTS``, and the block is built with 512 tenants.

1. Ports
========

Each budget below is the external delay at the port, taken from the rising
edge of the named clock at the port. Minimum delays are zero.

1.1 Enqueue port
----------------

The enqueue port sits on the west edge, where the queue manager abuts.

===============  ====  =====  ========  ============  ==========================================
Port             Dir   Width  Clock     Budget        Function
===============  ====  =====  ========  ============  ==========================================
``enq_valid``    in    1      clk_core  in 0.500 ns   enqueue request
``enq_tenant``   in    10     clk_core  in 0.500 ns   tenant ID, 0 to ``TENANTS`` - 1
``enq_bytes``    in    14     clk_core  in 0.500 ns   bytes added to the backlog, 0 to 16,383
``enq_ready``    out   1      clk_core  out 0.500 ns  the block takes an enqueue at this edge
===============  ====  =====  ========  ============  ==========================================

1.2 Grant port
--------------

The grant port sits on the east edge, across a channel from the DMA engine.

================  ====  =====  ========  ============  ==========================================
Port              Dir   Width  Clock     Budget        Function
================  ====  =====  ========  ============  ==========================================
``grant_valid``   out   1      clk_core  out 0.625 ns  a grant is offered
``grant_tenant``  out   10     clk_core  out 0.625 ns  tenant ID of the grant
``grant_bytes``   out   13     clk_core  out 0.625 ns  byte budget, 1 to 4,096, never 0
``grant_ready``   in    1      clk_core  in 0.625 ns   the DMA engine takes the grant at this edge
================  ====  =====  ========  ============  ==========================================

1.3 Register port
-----------------

The register port sits on the north edge and is timed on ``clk_reg`` alone.

=============  ====  =====  =======  ==========  ==========================================
Port           Dir   Width  Clock    Budget      Function
=============  ====  =====  =======  ==========  ==========================================
``reg_req``    in    1      clk_reg  in 4.0 ns   access request, four-phase
``reg_write``  in    1      clk_reg  in 4.0 ns   1 for a write, 0 for a read
``reg_addr``   in    16     clk_reg  in 4.0 ns   byte address (section 3)
``reg_wdata``  in    32     clk_reg  in 4.0 ns   write data
``reg_rdata``  out   32     clk_reg  out 4.0 ns  read data, valid while ``reg_ack`` is high after a read
``reg_ack``    out   1      clk_reg  out 4.0 ns  access acknowledge
=============  ====  =====  =======  ==========  ==========================================

1.4 Clocks, resets and test
---------------------------

Clocks, resets and scan enter on the south edge. The two clocks are
asynchronous to each other, and the two resets are asynchronous inputs.

===============  ====  =====  ========  ==========  ==========================================
Port             Dir   Width  Clock     Budget      Function
===============  ====  =====  ========  ==========  ==========================================
``clk_core``     in    1      ..        ..          core clock, 800 MHz in function, 100 MHz in shift
``clk_reg``      in    1      ..        ..          register clock, 100 MHz in both modes
``rst_core_n``   in    1      async     ..          core domain reset, active low
``rst_reg_n``    in    1      async     ..          register domain reset, active low
``test_mode``    in    1      static    ..          1 in scan shift and capture, 0 in function
``scan_en``      in    1      shift     in 3.0 ns   scan shift enable, also drives the ``SE`` input of the clock gates
``scan_in``      in    9      shift     in 3.0 ns   chain inputs
``scan_out``     out   9      shift     out 3.0 ns  chain outputs
===============  ====  =====  ========  ==========  ==========================================

At power-up, and after a scan test, both reset inputs must be low together for
at least 3 ``clk_reg`` cycles (30 ns) while both clocks run, so that the core
side of the register handshake is cleared (specification, section 10.5). After
that each reset can be asserted alone, and the two can be released in either
order.

2. Handshakes
=============

2.1 Enqueue
-----------

An enqueue transfers at a rising edge of ``clk_core`` at which ``enq_valid``
and ``enq_ready`` are both high. Once ``enq_valid`` is raised, it and its
fields must hold until the transfer, except across a core reset. ``enq_ready``
is driven from a register and never depends on ``enq_valid`` in the same cycle.
It is low while the core domain is in reset and during the init sweep, and
otherwise falls only when both entries of the ingress buffer are taken.
Enqueues to banks that no grant occupies transfer at one per cycle.

Each transfer is counted in ``ENQ_COUNT``. An enqueue of 0 bytes transfers,
takes its bank slot like any enqueue, and leaves the backlog as it is. With
``TENANTS`` below 1,024, an enqueue to a tenant ID of ``TENANTS`` or above
transfers, is dropped, sets ``ERROR.range`` and is counted in SAT_COUNT.

2.2 Grant
---------

A grant transfers at a rising edge of ``clk_core`` at which ``grant_valid`` and
``grant_ready`` are both high. ``grant_valid``, ``grant_tenant`` and
``grant_bytes`` are driven from registers. Once ``grant_valid`` is high, the
three stay unchanged until the transfer, except that a core reset drops
``grant_valid``. Grants leave in the order of their picks. ``grant_ready`` may
be held low for any time, and the block then stops picking once seven of the
eight grant-queue entries are queued or claimed. A pick made in that cycle
takes the eighth (specification, section 12.3).

2.3 Register access
-------------------

A register access is a four-phase handshake on ``clk_reg``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds all four until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. A new request may be raised once ``reg_ack`` is
   low.

Only one access is outstanding at a time, so register accesses never overlap.
All addresses are acknowledged. A read of an address that the map does not hold
returns 0, and a write to it is ignored. The address is decoded on all 16 bits,
so an address that is not a multiple of 4 is unmapped. The access time is
bounded in the specification, section 12.

3. Register map
===============

Registers are 32 bits wide at byte addresses. Bits that a register does not
define read as 0 and ignore writes. The access types are these.

======  ==========================================================
Type    Meaning
======  ==========================================================
RO      read only, writes are ignored
RW      read and write
RW1C    read, and a written 1 clears the bit
RO/WC   read only, and a write of any data clears the whole register
WO      write only, reads return 0 and start no tenant access
======  ==========================================================

All registers live in the ``clk_core`` domain and take their reset values from
``rst_core_n``. The map is as follows.

==============  =================  =====  ==========  ==========================================
Address         Register           Type   Reset       Fields and side effect
==============  =================  =====  ==========  ==========================================
0x0000          ID                 RO     0x49534348  ASCII "ISCH"
0x0004          CONTROL            RW     0x00000001  [0] ``sched_enable``. 0 stops new picks,
                                                      and grants already picked still leave.
0x0008          STATUS             RO     0x00000000  [0] ``init_done``, set at the end of the
                                                      init sweep.
0x000C          EPOCH_LEN          RW     0x00000200  [15:0] epoch length in ``clk_core`` cycles,
                                                      default 512. Reads back as written. Values
                                                      below 16 act as 16.
0x0010          SURPLUS_SHIFT      RW     0x00000005  [2:0] ``shift`` of the surplus allowance,
                                                      0 to 7, default 5.
0x0014          ERROR              RW1C   0x00000000  [0] ``saturated``, sticky backlog
                                                      saturation. [1] ``range``, sticky tenant
                                                      out of range. [25:16] tenant of the first
                                                      saturation since [0] was last cleared,
                                                      0 when there is none (read only).
0x0020          ENQ_COUNT          RO/WC  0x00000000  enqueue transfers
0x0024          GRANT_COUNT        RO/WC  0x00000000  grant transfers
0x0028          GRANT_BYTES        RO/WC  0x00000000  sum of ``grant_bytes`` over grant transfers
0x002C          DROP_COUNT         RO/WC  0x00000000  grants dropped at zero size
0x0030          SAT_COUNT          RO/WC  0x00000000  enqueues that saturated a backlog or
                                                      named a tenant out of range
0x0034          OVERRUN_COUNT      RO/WC  0x00000000  late sweep passes, summed over the banks
0x0100 + 4 c    RATE_CLASS[c]      RW     0x00000000  c = 0 to 31. [15:0] ``increment`` in bytes
                                                      per epoch, [31:16] ``cap`` in bytes.
0x0200          TENANT_SEL         RW     0x00000000  tenant of the indirect accesses below, in
                                                      bits [8:0] at 512 tenants and [9:0] at
                                                      1,024. Higher bits are not stored and
                                                      read 0.
0x0208          TENANT_WORD_LO     RO     ..          A read performs an indirect read of the
                                                      selected tenant's word through its bank,
                                                      returns bits [31:0] and latches [63:32].
0x020C          TENANT_WORD_HI     RO     0x00000000  bits [63:32] latched by the last read of
                                                      TENANT_WORD_LO that was not abandoned
0x0210          TENANT_WEIGHT      WO     ..          sets ``weight`` to ``reg_wdata[4:0]``
0x0214          TENANT_RATE_CLASS  WO     ..          sets ``rate_class`` to ``reg_wdata[4:0]``
0x0218          TENANT_CREDIT      WO     ..          sets ``credit`` to ``reg_wdata[16:0]``,
                                                      two's complement
0x021C          TENANT_DEFICIT     WO     ..          sets ``deficit`` to
                                                      min(``reg_wdata[12:0]``, 4095)
==============  =================  =====  ==========  ==========================================

The counters are 32 bits wide and wrap. The tenant word and its fields are
defined in the specification, section 2. The registers from 0x0208 to 0x021C
are indirect accesses, performed as an operation in the tenant's bank. Each
writes only its own field, merged into the current word, so it never puts back
an older backlog, credit or deficit. No register writes ``backlog``. An
indirect access waits for the end of the init sweep, and is acknowledged once
its bank operation has computed the new word. A read returns the word as it
stands after every bank operation that entered the bank before it. With
``TENANTS`` below 1,024, the outcome of an indirect access to a tenant of
``TENANTS`` or above is not specified.

4. Scan and test
================

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 100 MHz.
Nine chains connect ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are
clocked by ``clk_core`` and balanced in length, and chain 8 is clocked by
``clk_reg``. ``scan_en`` opens all clock gates during shift. In the RTL the
chains are not yet stitched and ``scan_out`` is held at 0. The scan flops and
chains are added by the flow, which ends each chain in an AND gate with
``test_mode``, so ``scan_out`` stays at 0 in function as in the RTL. In
function, ``test_mode`` and ``scan_en`` must be 0.

Both reset inputs must be held released (1) through scan shift and capture, so
test patterns never drive them. While ``test_mode`` is 1, each domain reset
follows its reset input in place of its synchronizer, so both domain resets
stay released. The flops of the two reset synchronizers are on no chain, and
through this bypass they cannot reset a domain during capture.

5. Requests that meet
=====================

Requests that meet on one tenant, bank or register are settled as follows. A
bank starts one operation per cycle, so any two operations on one tenant are
ordered by the cycle in which each enters its bank (its slot). The bank's
priority (specification, section 5.3) orders two requests for the same slot.
Forwarding in the bank pipeline gives each operation the word as left by all
operations that entered before it, so no update is ever lost, whatever the
order.

============================================  ================================================
Requests                                      Outcome
============================================  ================================================
Enqueue and grant, one tenant                 Both take effect in slot order, and a grant
                                              wins a slot that both request. The grant's
                                              size includes the enqueued bytes only if the
                                              enqueue entered the bank first. The tenant's
                                              eligibility is rewritten from its word when the
                                              grant's own write-back lands, and an enqueue
                                              that lands before it cannot make the tenant
                                              eligible while the grant is in flight.
Enqueue and grant, two tenants of one bank    The grant wins the slot. The refused enqueue
                                              holds the bank from the next cycle until it
                                              enters, so only the grant picked in the
                                              refusal cycle can also take a slot ahead of
                                              it. Urgent sweep visits and register accesses
                                              aside, the enqueue enters at most 2 cycles
                                              after its first refusal.
Picks and a bank hold                         The pick order is fixed, cycle by cycle, by
                                              the specification, section 4.2. A hold keeps
                                              its bank's tenants from the pick registered
                                              at the end of its cycle and from the next
                                              one. Each group offers one of the two
                                              candidates that the first pick stage took for
                                              it, so when both are held or the last winner,
                                              the group offers none, even if it holds
                                              another eligible tenant in a bank that is not
                                              held. A tenant can therefore be passed over,
                                              and a cycle can pass without a pick. With
                                              ``grant_ready`` high and the grant queue
                                              empty, the grant of the pick registered at
                                              edge ``e`` transfers at edge ``e`` + 5.
Field write and grant, one tenant             Both take effect in slot order. A surplus grant
                                              uses the new weight, and a guaranteed grant the
                                              new credit, only if the write entered the bank
                                              first. When a write of weight 0 reaches the
                                              bank ahead of a surplus grant already picked,
                                              the allowance is the deficit alone. If that
                                              gives a size of 0, the grant is dropped and
                                              counted in DROP_COUNT, and nothing is offered
                                              at the port. The same holds for a credit write
                                              of 0 or below ahead of a guaranteed grant, and
                                              for any other case that computes a size of 0.
                                              A grant of 0 bytes is never offered.
Sweep visit and grant, one tenant             Both take effect in slot order. A visit that
                                              lands while a grant of the tenant is in flight
                                              may clear its eligibility but never sets it.
                                              The grant's own write-back then sets it from
                                              the final word.
Enqueue and sweep visit, one bank             Both take effect. The enqueue goes first,
                                              unless the sweep is behind its pace
                                              (specification, section 7).
Indirect read and operation, one tenant       The read returns the word after every operation
                                              that entered the bank before it, and none after.
Two enqueues, one tenant                      Both take effect in transfer order.
Counter read and counter event                The value read lies between the count when
                                              ``reg_req`` rose and the count when ``reg_ack``
                                              rose, for an access that meets no core reset
                                              (section 6). Which events in that window it
                                              includes is free.
Counter clear and event, one cycle            The event is counted, so the counter reads
                                              the event's own amount after the clear.
ERROR clear and new error, one cycle          The new error wins. The bit stays set, and a
                                              new saturation loads its tenant into [25:16].
RATE_CLASS write and a visit reading it       The visit uses the old or the new entry. Which
                                              one is free.
SURPLUS_SHIFT write and a surplus grant       The grant uses the old or the new shift. Which
                                              one is free.
EPOCH_LEN write and the epoch timer           The new length applies from the next epoch
                                              start at the latest. The length of the epoch in
                                              progress is free.
CONTROL write of 0 and picks                  Picks stop within the crossing delay. A
                                              grant already picked still leaves, or is
                                              dropped as usual.
============================================  ================================================

6. Accesses around a reset
==========================

The reset timing of each domain is given in the specification, section 10.
Each port stops at a clock edge, together with the logic behind it. A transfer
that completes at the first edge of its clock after its reset input falls is
taken by the port and then lost with the state of the domain. No transfer
completes at any later edge until the domain leaves reset. The outcome at each
port is as follows, where the core reset is ``rst_core_n`` and the register
reset is ``rst_reg_n``.

==================================================  ========================================
Case                                                Outcome
==================================================  ========================================
Enqueue during the core reset                       ``enq_ready`` is low. An enqueue taken
                                                    at the first edge is lost, together
                                                    with all backlogs.
Enqueue, first cycle after the core reset           ``enq_ready`` stays low through the init
                                                    sweep (specification, section 8), and
                                                    the first enqueue then transfers
                                                    normally.
Grant during the core reset                         ``grant_valid`` is low. A grant taken at
                                                    the first edge is delivered, and the
                                                    block keeps no record of it. Grants
                                                    queued or in flight are lost with the
                                                    tenant words.
Grant, first cycle after the core reset             No grant is offered until enqueues
                                                    arrive after the init sweep.
Register access during the core reset               The ``clk_reg`` domain keeps the
                                                    request, and the access ends in one of
                                                    two ways. If the core raised its
                                                    acknowledge before its domain reset was
                                                    asserted, the access is complete.
                                                    ``reg_ack`` rises, or stays high, until
                                                    ``reg_req`` falls, ``reg_rdata`` holds
                                                    the data read before the reset, the
                                                    access is not performed again, and a
                                                    write is lost with the core state.
                                                    Otherwise the access is performed once
                                                    after the core reset, on the reset
                                                    state, and acknowledged then. A tenant
                                                    access also waits for the init sweep. An
                                                    access whose ``reg_ack`` rose before
                                                    ``rst_core_n`` fell always ends the
                                                    first way. The core raises its
                                                    acknowledge up to four ``clk_reg``
                                                    cycles before ``reg_ack`` rises, so when
                                                    ``rst_core_n`` falls while ``reg_req``
                                                    is high and ``reg_ack`` low, which of
                                                    the two happens is free. Either way
                                                    ``reg_ack`` rises once for the access.
Register access, first cycle after the core reset   Direct registers answer at once with
                                                    their reset values, STATUS reads 0 until
                                                    the init sweep ends, and a tenant access
                                                    waits for the sweep.
Register access during the register reset           ``reg_ack`` is low, and the access is
                                                    abandoned and never acknowledged. The
                                                    core abandons it within three
                                                    ``clk_core`` edges after the register
                                                    domain reset is asserted. A write that
                                                    reached the core domain before the
                                                    abandon takes effect, and so does an
                                                    indirect operation already in its bank.
                                                    A request held across the reset is taken
                                                    after it as a new access and performed
                                                    again.
Register access, first cycle after register reset   The access is taken at that edge and
                                                    performed normally.
Enqueue and grant during the register reset         Unaffected. The core domain and its
                                                    registers keep their state.
==================================================  ========================================
