.. ==========================================================================
.. runs.rst: table of layout and sign-off runs
.. ==========================================================================

================
Rocroi-DCSS runs
================

The table lists every run that decided something, with the stage it
reached. Slack is in ns at the slow corner (hold at the fast corner), with
5% derates and 0.2 ns of setup uncertainty; the area is the die's. Each run has a record of its own
where the table names one.

=====  ==========================  ===========  ========  =========  ========  ========  =====  ===========  ============================
Run    Level and commit            Stage        WNS       TNS        Hold      Overflow  DRC    Die (mm2)    Record
=====  ==========================  ===========  ========  =========  ========  ========  =====  ===========  ============================
01     slot, 5defc05               synthesis    --        --         --        --        --     --           01_trial_synthesis.rst
02     dcss, e06e379               placement    -6.06     --         --        --        --     7.76         02_spine_repair.rst
02     dcss, e06e379               placement    +0.03     0          --        --        --     7.76         02_spine_repair.rst
03     dcss, before 38ad434        global rte   --        --         --        928%      --     6.67         03_top_routing.rst
04     slot, 38ad434               placement    +0.738    0          +0.056    --        --     1.04         04_full_layout.rst
04     slot, 38ad434               global rte   +0.665    0          +0.199    0         --     1.04         04_full_layout.rst
04     slot, 38ad434               routed       +0.783    0          +0.100    0         0      1.04         04_full_layout.rst
04     dcss, 38ad434               placement    -3.718    -197.7     +0.131    --        --     6.67         04_full_layout.rst
04     dcss, 38ad434               clock tree   -1.653    -8.2       +0.200    --        --     6.67         04_full_layout.rst
04     dcss, 38ad434               global rte   +0.755    0          +0.200    0         --     6.67         04_full_layout.rst
04     dcss, 38ad434               routed       +0.771    0          +0.142    0         0      6.67         04_full_layout.rst
05     slot, earlier build         sign-off     +0.75     0          -0.003    0         --     1.04         05_slot_signoff.rst
06     slot, 38ad434               sign-off     +0.752    0          +0.058    0         0      1.04         06_slot_signoff.rst
07     dcss, 38ad434               sign-off     +0.640    0          +0.017    0         0      6.67         07_dcss_signoff.rst
08     slot, 09b4fdd               ECO          +0.586    0          +0.070    0         --     1.04         08_corner_parasitics_eco.rst
08     dcss, 09b4fdd               ECO          +0.424    0          +0.044    0         --     6.67         08_corner_parasitics_eco.rst
09     dcss, 09b4fdd               routed       +0.424    0          +0.044    0         --     6.67         09_core_clock_trunk.rst
10     slot, 09b4fdd               sign-off     +0.577    0          +0.067    0         0      1.04         10_clean_signoff.rst
10     dcss, 09b4fdd               sign-off     +0.499    0          +0.058    0         0      6.67         10_clean_signoff.rst
11     slot, 816fd23               release      +0.577    0          +0.067    0         0      1.04         11_release.rst
11     dcss, 816fd23               release      +0.499    0          +0.058    0         0      6.67         11_release.rst
12     dcss, 1.0 and ECO 1 RTL     testbench    --        --         --        --        --     --           12_early_enable.rst
13     dcss_eco1, before 8036bd3   ECO timing   -3.139    --         +0.084    0         0      6.67         13_eco1.rst
13     dcss_eco1, 8036bd3          ECO timing   +0.100    0          +0.084    0         0      6.67         13_eco1.rst
13     dcss_eco1, 8036bd3          sign-off     +0.220    0          +0.058    0         0      6.67         13_eco1.rst
13     dcss_eco1, 30d96ff          ECO timing   +0.005    0          +0.084    0         0      6.67         13_eco1.rst
13     dcss_eco1, 30d96ff          sign-off     +0.130    0          +0.058    0         0      6.67         13_eco1.rst
14     slot, 80dcefc               release      +0.577    0          +0.067    0         0      1.04         14_release_1_1.rst
14     dcss_eco1, 80dcefc          release      +0.130    0          +0.058    0         0      6.67         14_release_1_1.rst
15     slot and tops, 80dcefc      rebuilt      --        --         --        --        --     --           15_release_1_1_rebuild.rst
16     dcss_eco1 in context        flat timing  +0.130    0          +0.051    --        --     6.67         16_incontext_r11.rst
17     slot_r2, c12b872            trial        +0.761    0          +0.103    0         0      1.04         17_release_2_0_layout.rst
17     dcss_r2, c12b872            trial        +0.838    0          +0.095    0         --     6.67         17_release_2_0_layout.rst
18     dcss_r2, 3679e75            sign-off     +0.838    0          +0.095    0         2      6.67         18_release_2_0_signoff.rst
18     dcss_r2, 97836ff            own checks   +0.908    0          +0.101    0         0      6.67         18_release_2_0_signoff.rst
18     slot_r2, bc62772            sign-off     +0.761    0          +0.103    0         0      1.04         18_release_2_0_signoff.rst
18     dcss_r2, bc62772            sign-off     +0.838    0          +0.095    0         0      6.67         18_release_2_0_signoff.rst
18     dcss_r2 in context          flat timing  +0.752    0          +0.102    --        --     6.67         18_release_2_0_signoff.rst
19     slot_r2, 76685fc            release      +0.761    0          +0.103    0         0      1.04         19_release_2_0.rst
19     dcss_r2, 76685fc            release      +0.838    0          +0.095    0         0      6.67         19_release_2_0.rst
20     dcss_r21 attempt a          ECO route    +0.536    0          +0.096    0         --     6.67         20_release_2_1_eco.rst
20     dcss_r21 attempt b          ECO route    -0.093    -0.093     +0.095    0         --     6.67         20_release_2_1_eco.rst
20     dcss_r21 attempt c          sign-off     +0.782    0          +0.095    0         0      6.67         20_release_2_1_eco.rst
20     dcss_r21 in context         flat timing  +0.715    0          +0.102    --        --     6.67         20_release_2_1_eco.rst
20     slot_r2, d837f1b            sign-off     +0.761    0          +0.103    0         0      1.04         20_release_2_1_eco.rst
20     dcss_r21, d837f1b           sign-off     +0.782    0          +0.095    0         0      6.67         20_release_2_1_eco.rst
21     slot_r2, 9bbca33            release      +0.761    0          +0.103    0         0      1.04         21_release_2_1.rst
21     dcss_r21, 9bbca33           release      +0.782    0          +0.095    0         0      6.67         21_release_2_1.rst
22     slot_r2 at 6.667 ns         timing       -0.080    --         +0.103    --        --     1.04         22_g150_layout.rst
22     dcss_r21 at 6.667 ns        timing       +0.410    0          +0.095    --        --     6.67         22_g150_layout.rst
22     slot_150, trial s1          routed       +0.395    0          +0.110    0         --     1.04         22_g150_layout.rst
22     dcss_150, trial t1          routed       -0.451    -9.876     +0.113    --        --     6.67         22_g150_layout.rst
22     slot_150, trial s3          routed       +0.364    0          +0.076    0         --     1.04         22_g150_layout.rst
22     dcss_150, trial t5          routed       +0.431    0          +0.112    --        --     6.67         22_g150_layout.rst
22     slot_150, 1718174           sign-off     +0.371    0          +0.086    0         0      1.04         22_g150_layout.rst
23     slot_150, 1718174           sign-off     +0.371    0          +0.086    0         0      1.04         23_g150_signoff.rst
23     dcss_150, 1718174           sign-off     +0.560    0          +0.098    0         0      6.67         23_g150_signoff.rst
23     dcss_150 in context         flat timing  +0.369    0          +0.083    --        --     6.67         23_g150_signoff.rst
24     slot_150, b6e84de           release      +0.371    0          +0.086    0         0      1.04         24_release_3_0.rst
24     dcss_150, b6e84de           release      +0.560    0          +0.098    0         0      6.67         24_release_3_0.rst
25     slot_sp, trial s1           routed       +0.418    0          +0.075    0         --     0.923        25_sp_layout.rst
25     slot_sp, trial s4           routed       +0.423    0          +0.066    0         --     0.923        25_sp_layout.rst
25     dcss_sp, trial t2           global rte   -1.211    --         +0.101    269       --     6.18         25_sp_layout.rst
25     dcss_sp, trial t4           routed       +0.449    0          +0.073    0         --     6.18         25_sp_layout.rst
26     slot_sp, c9bb05a            sign-off     +0.426    0          +0.103    0         0      0.923        26_sp_signoff.rst
26     dcss_sp, c9bb05a            sign-off     +0.428    0          +0.089    0         0      6.18         26_sp_signoff.rst
26     dcss_sp in context          flat timing  +0.298    0          +0.007    --        --     6.18         26_sp_signoff.rst
27     slot_sp, d740981            release      +0.426    0          +0.103    0         0      0.923        27_release_4_0.rst
27     dcss_sp, d740981            release      +0.428    0          +0.089    0         0      6.18         27_release_4_0.rst
28     slot_lp, trial t1           clock tree   +0.290    0          +0.100    --        --     1.04         28_lp_layout.rst
28     slot_lp, trial t2           clock tree   +0.197    0          +0.100    --        --     1.04         28_lp_layout.rst
28     slot_lp, trial t1           sign-off     +0.331    0          +0.110    0         0      1.04         28_lp_layout.rst
28     dcss_lp, trial t1           sign-off     +0.352    0          +0.095    0         0      6.67         28_lp_layout.rst
28     dcss_lp t1 in context       flat timing  +0.063    0          +0.045    --        --     6.67         28_lp_layout.rst
28     dcss_lp, trial t2           sign-off     +0.521    0          +0.088    0         --     6.67         28_lp_layout.rst
28     dcss_lp t2 in context       flat timing  +0.316    0          +0.054    --        --     6.67         28_lp_layout.rst
29     slot_lp, 37bb873            sign-off     +0.331    0          +0.110    0         0      1.04         29_lp_signoff.rst
29     dcss_lp, 37bb873            sign-off     +0.521    0          +0.088    0         0      6.67         29_lp_signoff.rst
29     dcss_lp in context          flat timing  +0.316    0          +0.054    --        --     6.67         29_lp_signoff.rst
30     slot_lp, 6b94696            release      +0.331    0          +0.110    0         0      1.04         30_release_5_0.rst
30     dcss_lp, 6b94696            release      +0.521    0          +0.088    0         0      6.67         30_release_5_0.rst
31     dcss_r51, first RTL         clock tree   -3.512    -477.1     +0.119    --        --     6.67         31_r51_mends.rst
31     dcss_r51, registered read   clock tree   +0.163    0          +0.106    --        --     6.67         31_r51_mends.rst
31     slot_r51, 5e3a48d           routed       +0.406    0          +0.115    0         --     1.04         31_r51_mends.rst
31     dcss_r51, 5e3a48d           routed       +0.348    0          +0.109    0         --     6.67         31_r51_mends.rst
32     slot_r51, 24bfba5           sign-off     +0.412    0          +0.107    0         0      1.04         32_r51_signoff.rst
32     dcss_r51, 24bfba5           sign-off     +0.586    0          +0.097    0         0      6.67         32_r51_signoff.rst
32     dcss_r51 in context         flat timing  +0.407    0          +0.070    --        --     6.67         32_r51_signoff.rst
=====  ==========================  ===========  ========  =========  ========  ========  =====  ===========  ============================
