===================================
Run record: synthesis settings
===================================

1. Runs
=======

Four synthesis settings were compared on one RTL snapshot at 1,024 tenants.
Slack is the worst register-to-register path of a quick OpenSTA run at the
slow corner with the long-life derates, ideal clocks and no wires, outside the
reset nets. Depth counts cells on that path.

==========================  ======  ==========  =====  =======  =====
Setting                     Cells   Area (um2)  SLVT   Slack    Depth
==========================  ======  ==========  =====  =======  =====
RVT first, ``-noabc``       88,636  9,978       27.5%  +219 ps  25
LVT first, ``-noabc``       88,533  9,972       27.5%  +271 ps  23
``ABC_AREA = 1``            94,859  10,510      28.1%  +243 ps  25
without ``-noabc``          85,722  9,733       29.0%  +155 ps  28
==========================  ======  ==========  =====  =======  =====

2. Decision
===========

RVT first with ``-noabc`` is kept. Flops and clock buffers then come from RVT,
which keeps their leakage down, and the netlist has over 200 ps of slack before
wires. LVT first gains 52 ps for the same count, and stays the next step if
placed timing needs it.

3. Not checked
==============

These slacks have no wire load and no clock tree. The reset net of 187 loads
was left unbuffered by synthesis and gave the only negative path (-4.95 ps),
which placement repairs.
