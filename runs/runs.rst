==============
Ivory-SCH runs
==============

Each run that decided something is listed below, failed ones too. Slack is at
the slow corner with the long-life derates, before the clock tree (ideal
clocks) and with wires estimated from placement. Hold is the worst hold slack
at the fast corner. Overflow and DRC need routing, which no run has reached.
Area is standard-cell area without the macros.

====================  =============  ============  ==========  =========  ========  ===  ===============  ==================
Run                   Stage reached  WNS (ps)      TNS (ps)    Hold (ps)  Overflow  DRC  Area (um2)       Record
====================  =============  ============  ==========  =========  ========  ===  ===============  ==================
synth, 1,024 tenants  synthesis      -4.9          -4.9        -1.1       n/a       n/a  9,973            synth_tenants.rst
synth, 512 tenants    synthesis      n/a           n/a         n/a        n/a       n/a  7,708            synth_tenants.rst
synthesis settings    synthesis      +155 to +271  n/a         n/a        n/a       n/a  9,733 to 10,510  synth_settings.rst
place, 1,024 tenants  global place   -1,960.2      -1,470,824  -0.2       n/a       n/a  11,624           place_first.rst
place, 512 tenants    global place   -990.3        -810,784    -9.3       n/a       n/a  8,174            place_first.rst
place, 512 tenants    placed         -34.6         -161.0      -1.6       n/a       n/a  8,816            place_repair.rst
====================  =============  ============  ==========  =========  ========  ===  ===============  ==================
