==============
Ivory-SCH runs
==============

Each run that decided something is listed below, failed ones too. Slack is at
the slow corner with the long-life derates, with ideal clocks before the
clock tree and propagated clocks after it, and with wires estimated from
placement or from the global routes, or extracted where the stage is the
detailed route or a repair stage. Hold is the worst
hold slack at the fast corner. Overflow is the global router's, DRC the
detailed router's count. Area is standard-cell area without the macros.

====================  ==============  ============  ==========  =========  ========  =====  ===============  ==================
Run                   Stage reached   WNS (ps)      TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)       Record
====================  ==============  ============  ==========  =========  ========  =====  ===============  ==================
synth, 1,024 tenants  synthesis       -4.9          -4.9        -1.1       n/a       n/a    9,973            synth_tenants.rst
synth, 512 tenants    synthesis       n/a           n/a         n/a        n/a       n/a    7,708            synth_tenants.rst
synthesis settings    synthesis       +155 to +271  n/a         n/a        n/a       n/a    9,733 to 10,510  synth_settings.rst
place, 1,024 tenants  global place    -1,960.2      -1,470,824  -0.2       n/a       n/a    11,624           place_first.rst
place, 512 tenants    global place    -990.3        -810,784    -9.3       n/a       n/a    8,174            place_first.rst
place, 512 tenants    placed          -34.6         -161.0      -1.6       n/a       n/a    8,816            place_repair.rst
edge regions          placed          -16.6         -32.3       +0.6       n/a       n/a    8,797            place_edges.rst
first clock tree      clock tree      -39.6         -1,154      +4.5       n/a       n/a    9,309            cts_first.rst
first clock tree      global route    -111.8        -8,034      -8.4       0         n/a    9,309            cts_first.rst
first clock tree      detailed route  n/a           n/a         n/a        0         1,037  9,309            route_first.rst
stand-in, no tree     GDS             n/a           n/a         n/a        0         0      8,797            route_standin.rst
one balance target    clock tree      -3.6          -15.6       +4.5       n/a       n/a    9,283            cts_balance.rst
one balance target    global route    -48.2         -3,412      -1.5       0         n/a    9,283            cts_balance.rst
frozen RTL            placed          -1.9          -1.9        +0.1       n/a       n/a    8,819            cts_balance.rst
frozen RTL            clock tree      -13.9         -14.3       +3.6       n/a       n/a    9,334            cts_balance.rst
frozen RTL            global route    -66.4         -5,198      -21.8      0         n/a    9,334            cts_balance.rst
frozen RTL            detailed route  n/a           n/a         n/a        0         1,657  9,334            place_macro_groups.rst
macros in groups      placed          +2.5          0.0         +0.3       n/a       n/a    8,846            place_macro_groups.rst
full pass             clock tree      +0.7          0.0         -0.8       n/a       n/a    9,247            full_pass.rst
full pass             global route    -12.3         -136.1      +6.8       0         n/a    9,287            full_pass.rst
full pass             detailed route  n/a           n/a         n/a        0         0      9,287            full_pass.rst
full pass, sign-off   GDS             -33.6         -1,098      -4.7       0         0      9,287            full_pass.rst
second pass           placed          -2.2          -2.6        +0.3       n/a       n/a    8,844            full_pass_2.rst
second pass           clock tree      +1.0          0.0         -0.2       n/a       n/a    9,267            full_pass_2.rst
second pass           global route    -5.6          -10.7       +4.7       0         n/a    9,554            full_pass_2.rst
second pass           detailed route  -23.6         -344.9      -4.9       0         0      9,554            full_pass_2.rst
second pass           repair stage    -1.3          -2.3        +7.7       0         0      9,580            full_pass_2.rst
pass 2, sign-off      GDS             -1.3          -2.3        +7.7       0         0      9,580            full_pass_2.rst
review faults         global route    n/a           n/a         n/a        0         n/a    n/a              review_faults.rst
repair repeat E       repair stage    +1.1          0.0         +7.7       0         0      9,582            repair_repeat.rst
repair repeat F       repair stage    +1.7          0.0         +7.7       0         0      9,584            repair_repeat.rst
repair repeat G       repair stage    +3.7          0.0         +7.7       0         0      9,591            repair_repeat.rst
repeat G, sign-off    GDS             +3.7          0.0         +7.7       0         0      9,591            repair_repeat.rst
clean run H           placed          -2.7          -3.6        +0.2       n/a       n/a    8,852            clean_run.rst
clean run H           clock tree      -12.0         -39.4       -0.9       n/a       n/a    9,201            clean_run.rst
clean run H           global route    -11.9         -24.4       +1.3       0         n/a    9,485            clean_run.rst
clean run H           detailed route  -41.2         -690.7      -3.0       0         0      9,485            clean_run.rst
clean run H           repair stage    stopped       n/a         n/a        0         n/a    n/a              clean_run.rst
repair H, retry       repair stage    n/a           n/a         n/a        0         527    n/a              clean_run.rst
repair H, pin check   repair stage    stopped       n/a         n/a        0         n/a    n/a              clean_run.rst
repair H5, padding    repair stage    +10.0         0.0         +8.1       0         0      9,537            clean_run.rst
repeat H5, sign-off   GDS             +10.0         0.0         +8.1       0         0      9,537            clean_run.rst
clean run J           clock tree      -12.0         -39.2       -0.9       n/a       n/a    9,201            clean_run.rst
clean run J           global route    -4.5          -6.4        -11.7      0         n/a    9,491            clean_run.rst
clean run J           detailed route  stopped       n/a         n/a        0         n/a    n/a              trunk_route.rst
trunk route trials    trunks alone    n/a           n/a         n/a        0         0-19   n/a              trunk_route.rst
trim probe Kb         clock balance   n/a           n/a         n/a        0         n/a    n/a              clean_run.rst
repair K, trim        stopped         n/a           n/a         n/a        0         0      n/a              clean_run.rst
clean run L           placed          -2.7          -3.6        +0.2       n/a       n/a    8,852            clean_run.rst
clean run L           clock tree      -12.0         -39.4       -0.9       n/a       n/a    9,201            clean_run.rst
clean run L           global route    -4.2          -7.4        -15.8      0         n/a    9,487            clean_run.rst
clean run L           detailed route  -30.2         -468.6      -22.6      0         0      9,487            clean_run.rst
clean run L           repair stage    +10.1         0.0         +8.0       0         0      9,533            clean_run.rst
run L, sign-off       GDS             +10.1         0.0         +8.0       0         0      9,533            clean_run.rst
clean run M           placed          -2.7          -3.6        +0.2       n/a       n/a    8,852            clean_run.rst
clean run M           clock tree      -12.0         -39.2       -0.9       n/a       n/a    9,201            clean_run.rst
repeat D, clock       clock tree      -12.0         -39.2       -0.9       n/a       n/a    9,201            clean_run.rst
clean run M           global route    +1.6          0.0         +3.9       0         n/a    9,484            clean_run.rst
clean run M           detailed route  -24.8         -283.9      +0.4       0         0      9,484            clean_run.rst
probe N, retry        repair stage    -24.8         -226.8      +7.7       0         0      9,525            clean_run.rst
clean run M           repair stage    -16.4         -104.9      +7.8       0         0      9,529            clean_run.rst
run N, repaired RTL   placed          +2.7          0.0         -0.1       n/a       n/a    8,917            repair_layout.rst
run N, repaired RTL   clock tree      -8.4          -8.4        +3.4       n/a       n/a    9,292            repair_layout.rst
run N, repaired RTL   global route    +4.0          0.0         -1.4       0         n/a    9,579            repair_layout.rst
run N, repaired RTL   detailed route  -18.2         -193.2      -0.2       0         0      9,579            repair_layout.rst
run N, repaired RTL   repair pass 1   -24.2         -196.3      +6.0       0         0      9,604            repair_layout.rst
run N, repaired RTL   repair pass 2   +9.5          0.0         +7.4       0         0      9,610            repair_layout.rst
run N, repaired RTL   repair stage    +9.7          0.0         +7.7       0         0      9,611            repair_layout.rst
run N, sign-off       GDS             +9.7          0.0         +7.7       0         0      9,611            repair_layout.rst
run O, clock slews    clock tree      -8.5          -8.5        +4.1       n/a       n/a    9,368            clock_transition.rst
run O, clock slews    global route    -17.1         -47.1       +5.1       0         n/a    9,651            clock_transition.rst
run O, clock slews    detailed route  -32.6         -399.1      +2.6       0         0      9,651            clock_transition.rst
run O, clock slews    repair stage    -14.7         -14.7       -32.5      0         0      9,719            clock_transition.rst
run P, twin buffers   clock tree      -6.3          -6.3        +2.8       n/a       n/a    9,428            clock_transition.rst
run P, twin buffers   global route    +0.6          0.0         +4.3       0         n/a    9,711            clock_transition.rst
run P, twin buffers   detailed route  -19.6         -180.9      -1.3       0         0      9,711            clock_transition.rst
run Q, no trunk twin  clock tree      -8.6          -8.6        +4.1       n/a       n/a    9,362            clock_transition.rst
run Q, no trunk twin  global route    -2.6          -3.6        +0.2       0         n/a    9,649            clock_transition.rst
run Q, no trunk twin  detailed route  -22.7         -350.6      +4.5       0         0      9,649            clock_transition.rst
run Q, no trunk twin  repair pass 1   -33.0         -404.1      -21.5      0         0      9,696            clock_transition.rst
run Q, no trunk twin  repair pass 2   -25.3         -350.0      -53.8      0         0      9,726            clock_transition.rst
run Q, no trunk twin  stopped         n/a           n/a         n/a        0         n/a    n/a              clock_transition.rst
run R, inner target   clock tree      -16.2         -23.0       +4.0       n/a       n/a    9,427            clock_transition.rst
run R, inner target   global route    -4.0          -8.9        +6.0       0         n/a    9,698            clock_transition.rst
run R, inner target   detailed route  -26.9         -417.6      +6.1       0         0      9,698            clock_transition.rst
run R, inner target   repair pass 1   -28.9         -176.5      -1.8       0         5,306  9,732            clock_transition.rst
run R, inner target   stopped         n/a           n/a         n/a        0         5,306  n/a              clock_transition.rst
run S, split side     clock tree      -16.2         -23.0       +4.0       n/a       n/a    9,402            clock_transition.rst
run S, split side     global route    -12.7         -50.7       +6.2       0         n/a    9,673            clock_transition.rst
run S, split side     detailed route  -43.9         -694.6      +1.8       0         0      9,673            clock_transition.rst
run S, split side     repair pass 1   -119.9        -1,942.3    +7.5       0         0      9,692            clock_transition.rst
run S, split side     repair pass 2   -48.4         -638.0      +7.5       0         0      9,698            clock_transition.rst
run S, split side     repair stage    -10.5         -69.8       +5.7       0         0      9,701            clock_transition.rst
run S, split side     GDS             -10.5         -69.8       +5.7       0         0      9,701            clock_transition.rst
====================  ==============  ============  ==========  =========  ========  =====  ===============  ==================
