Runs
====

Area includes the six SRAMs (8,427 um2) and, after placement, taps and repair buffers. Timing is at SS with 5% derates, the SRAM's 10% derate and 28 ps of setup uncertainty. Hold is the worse of SS and FF. Runs 01 to 14, 17 and 20 to 23 are of the 1.06 GHz grade (943 ps); runs 15, 16, 18 and 19 are of the 1.15 GHz grade (870 ps). 'est' marks a figure estimated after ECO edits and before their routing.

=== ============================== ============ ======== ======== ========= ========== ======= ========== =======
Run Record                         Stage        WNS (ps) TNS (ps) Hold (ps) Overflow   DRC     Area (um2) Commit
=== ============================== ============ ======== ======== ========= ========== ======= ========== =======
01  :doc:`01_trial_synthesis`      synthesis    +68      0        not run   not run    not run 21,277     1c15cf0
02  :doc:`02_placement`            placement    -0.02    -0.02    not run   not run    not run 22,995     957067b
03  :doc:`03_clock_tree`           clock tree   -0.2     -0.2     +16.2     not run    not run not read   7da8774
04  :doc:`04_route_memory`         global route -0.01    not read +15.0     0          not run not read   7da8774
05  :doc:`05_short_strip_latency`  bench        not run  not run  not run   not run    not run not run    224e28a+
06  :doc:`06_placement_repeat`     placement    -2.1     -3.9     not run   not run    not run 22,944     f3dd84e
07  :doc:`07_flow_sdc_route`       sign-off     -16.2    -301.9   -2.9      0          0       24,021     d0b2fcf
08  :doc:`08_eco`                  ECO edits    +5.2 est 0 est    +4.0 est  not run    not run not read   2f24b11
09  :doc:`09_eco_routed`           sign-off     +10.4    0        +6.6      0          0       24,028     67ee020
10  :doc:`10_closure`              route        +15.2    0        -4.1      0          0       not read   c482a7c
11  :doc:`11_clean_build`          sign-off     +14.1    0        +7.6      0          0       not read   e49d78e
12  :doc:`12_clean_build_split`    sign-off     +11.0    0        +8.6      0          0       not read   f1fb6d1
13  :doc:`13_one_call_build`       sign-off     +11.0    0        +8.6      0          0       not read   194aae2
14  :doc:`14_ci_time`              CI           not run  not run  not run   not run    not run not run    9272835
15  :doc:`15_fast_clock_tree`      clock tree   -50.1    -387.5   +20.0     not run    not run not read   79a9fe2
16  :doc:`16_net_weights`          route        -197.8   -2,716.1 -7.0      0          0       not read   611b90c
17  :doc:`17_rebuild_106`          sign-off     +11.0    0        +8.6      0          0       not read   25f1c64
18  :doc:`18_resistance_aware`     global route -20.4    not read +14.8     not read   not run not read   ed6fa87
19  :doc:`19_fast_clean_build`     sign-off     +4.3     0        +9.9      0          0       not read   2b35b26
20  :doc:`20_apb_fixes`            sign-off     +14.7    0        +6.7      0          0       not read   d2f2141
21  :doc:`21_clock_pin_slew`       sign-off     +7.1     0        +8.4      0          0       not read   929267d
22a :doc:`22_status_read`          global route -172.0   not read -89.5     0          not run not read   b3b8b1c
22  :doc:`22_status_read`          sign-off     +8.7     0        +9.3      0          0       not read   a44d408
23  :doc:`23_eco_slew_margin`      sign-off     +5.5     0        +8.7      0          0       not read   3fa75a8
=== ============================== ============ ======== ======== ========= ========== ======= ========== =======
