====
Runs
====

Runs that decided something, failed ones included. Times are at the slow
corner unless stated; hold is the worse of slow and fast. Placed figures use
ideal clocks and placement parasitics. Routed figures are the sign-off
command's (``signoff run --only timing``), with the slow corner at 1.12 times
the extracted capacitance. Overflow is the global placer's final overflow for a
placed run and gcells over capacity for global routing. DRC counts the
router's violations. Area is the standard-cell area; R19a to R19c give
``make floorplan-checks``'s own measure.

=====  ===========  =========  ==========  ==========  ========  ========  =====  ==============  ===================================
run    level        stage      WNS (ns)    TNS (ns)    hold      overflow  DRC    area (um2)      record
=====  ===========  =========  ==========  ==========  ========  ========  =====  ==============  ===================================
R03    lzmf_engine  placed     -2.604      -1473.2     -0.285    0.195     \-     290,618         r03_trial_placement.rst
R03    lzmf_top     placed     -0.029      -0.059      -0.687    0.193     \-     277,483         r03_trial_placement.rst
R04    lzmf_engine  placed     -2.826      -1533.7     -0.220    \-        \-     \-              r05_engine_prev_queue.rst
R04    lzmf_top     placed     +0.562      0           -0.643    \-        \-     \-              r05_engine_prev_queue.rst
R05    lzmf_engine  placed     -1.985      -338.0      -0.435    0.193     \-     333,922         r05_engine_prev_queue.rst
R05    lzmf_top     placed     +0.569      0           -0.627    0.193     \-     283,148         r05_engine_prev_queue.rst
R06    lzmf_engine  placed     -0.545      -34.2       -0.282    0.194     \-     328,419         r06_outline.rst
R06    lzmf_top     placed     +0.563      0           -0.638    0.194     \-     282,500         r06_outline.rst
R07    lzmf_engine  placed     -0.416      -8.76       -0.300    \-        \-     334,546         r07_engine_timing.rst
R08    lzmf_engine  routed     -1.124      -441.7      -0.064    \-        0      368,190         r08_first_route.rst
R08    lzmf_top     glob. rt.  \-          \-          \-        14,117    \-     \-              r08_first_route.rst
R09    lzmf_engine  routed     -0.292      -3.30       +0.025    \-        0      368,586         r08_first_route.rst
R09    lzmf_top     glob. rt.  \-          \-          \-        16        \-     \-              r08_first_route.rst
R10    lzmf_engine  routed     -0.417      -3.30       +0.032    \-        0      \-              r10_release.rst
R12    lzmf_engine  routed     -0.178      -1.70       +0.023    \-        0      367,452         r10_release.rst
R12    lzmf_top     routed     -3.140      -8.47       -1.226    99        256    338,406         r12_top.rst
R13    lzmf_engine  routed     +0.097      0           +0.014    \-        0      369,040         r13_closure.rst
R13    lzmf_top     routed     +0.120      0           -0.105    0         0      332,550         r13_closure.rst
R14    lzmf_engine  routed     -0.194      -1.005      +0.012    \-        0      370,750         r14_signoff.rst
R14    lzmf_top     routed     +0.347      0           -0.509    0         0      332,180         r14_signoff.rst
R15e   lzmf_engine  routed     +0.107      0           +0.023    \-        0      \-              r15_trials.rst
R15a   lzmf_top     routed     +0.108      0           +0.044    0         0      \-              r15_trials.rst
R15d   lzmf_top     routed     +0.217      0           +0.027    0         0      \-              r15_trials.rst
R16    lzmf_engine  routed     +0.107      0           +0.023    \-        0      373,010         r15_trials.rst
R16    lzmf_top     glob. rt.  \-          \-          \-        66        \-     \-              r15_trials.rst
R17t   lzmf_top     glob. rt.  \-          \-          \-        70        \-     \-              r17_release.rst
R17    lzmf_engine  routed     +0.107      0           +0.023    \-        0      373,010         r17_release.rst
R17    lzmf_top     routed     +0.214      0           +0.011    0         0      333,215         r17_release.rst
R18    lzmf_engine  routed     +0.107      0           +0.023    \-        0      373,006         r18_grid.rst
R18    lzmf_top     routed     +0.274      0           +0.021    0         0      333,211         r18_grid.rst
R19a   lzmf_engine  routed     \-          \-          \-        \-        \-     378,302         r20_release.rst
R19b   lzmf_engine  routed     \-          \-          \-        \-        \-     377,996         r20_release.rst
R19c   lzmf_engine  routed     +0.061      0           +0.022    \-        \-     373,313         r20_release.rst
R19t   lzmf_top     glob. rt.  \-          \-          \-        0         \-     \-              r20_release.rst
R19s   lzmf_top     det. rt.   \-          \-          \-        0         \-     \-              r20_release.rst
R20    lzmf_engine  routed     +0.061      0           +0.022    \-        0      373,420         r20_release.rst
R20    lzmf_top     routed     +0.358      0           +0.013    0         0      336,600         r20_release.rst
T1     lzmf_top     eco        +0.359      0           +0.013    \-        0      336,600         r20_release.rst
R21a   lzmf_top     cts        \-          \-          \-        \-        \-     \-              r21_release.rst
R21b   lzmf_top     cts        \-          \-          \-        \-        \-     \-              r21_release.rst
R21c   lzmf_top     cts        \-          \-          \-        \-        \-     \-              r21_release.rst
R21d   lzmf_top     cts        \-          \-          \-        \-        \-     \-              r21_release.rst
R21e   lzmf_top     glob. rt.  \-          \-          \-        0         \-     \-              r21_release.rst
R21    lzmf_engine  routed     +0.061      0           +0.022    \-        0      373,420         r21_release.rst
R21    lzmf_top     routed     +0.448      0           +0.040    0         0      335,060         r21_release.rst
T2     lzmf_top     eco        +0.448      0           +0.039    \-        0      335,060         r21_release.rst
T2b    lzmf_top     eco        +0.448      0           +0.039    \-        0      335,060         r21_release.rst
R22    lzmf_engine  power      \-          \-          \-        \-        \-     \-              r22_power_breakdown.rst
R22    lzmf_top     power      \-          \-          \-        \-        \-     \-              r22_power_breakdown.rst
R23a   lzmf_engine  routed     -0.486      -4.865      +0.039    \-        0      \-              r26_release.rst
R23    lzmf_engine  routed     -0.662      -13.18      -0.010    \-        0      \-              r26_release.rst
R23b   lzmf_engine  eco        \-          \-          \-        \-        \-     \-              r26_release.rst
R23c   lzmf_engine  routed     -0.184      -1.454      +0.023    \-        0      \-              r26_release.rst
R23t   lzmf_top     glob. rt.  \-          \-          \-        66        \-     \-              r26_release.rst
R24    lzmf_top     glob. rt.  \-          \-          \-        78        \-     \-              r26_release.rst
R25    lzmf_engine  routed     +0.116      0           +0.017    \-        0      359,620         r26_release.rst
R25    lzmf_top     glob. rt.  \-          \-          \-        0         \-     \-              r26_release.rst
R26    lzmf_engine  routed     +0.116      0           +0.017    \-        0      359,620         r26_release.rst
R26    lzmf_top     routed     +0.285      0           +0.001    0         0      329,023         r26_release.rst
R26e   lzmf_top     eco        \-          \-          \-        \-        0      \-              r26_release.rst
R26g   lzmf_top     glob. rt.  \-          \-          \-        \-        \-     \-              r29_release.rst
R26h   lzmf_top     hold       \-          \-          +0.001    \-        \-     \-              r29_release.rst
R26i   lzmf_top     IR         \-          \-          \-        \-        \-     \-              r29_release.rst
M1     both         mutants    \-          \-          \-        \-        \-     \-              r26_release.rst
M2     both         mutants    \-          \-          \-        \-        \-     \-              r26_release.rst
M3     lzmf_engine  mutants    \-          \-          \-        \-        \-     \-              r26_release.rst
M4     both         mutants    \-          \-          \-        \-        \-     \-              r26_release.rst
R27    lzmf_top     eco        +0.285      0           +0.027    \-        0      331,260         r29_release.rst
R28e   lzmf_engine  eco        \-          \-          \-        \-        \-     \-              r29_release.rst
R28    lzmf_engine  routed     +0.116      0           +0.045    \-        0      359,783         r29_release.rst
R28    lzmf_top     glob. rt.  \-          \-          \-        0         \-     \-              r29_release.rst
R29    lzmf_engine  routed     +0.116      0           +0.045    \-        0      359,783         r29_release.rst
R29    lzmf_top     routed     +0.225      0           +0.060    0         0      329,366         r29_release.rst
R30t   lzmf_engine  cts        \-          \-          \-        \-        \-     \-              r29_release.rst
R31a   lzmf_engine  routed     \-          \-          \-        \-        \-     \-              r31_release.rst
R31t   lzmf_engine  cts        \-          \-          \-        \-        \-     \-              r31_release.rst
R31f   lzmf_top     routed     \-          \-          \-        0         \-     \-              r31_release.rst
R31    lzmf_engine  routed     +0.012      0           +0.031    \-        0      359,926         r31_release.rst
R31    lzmf_top     routed     +0.402      0           +0.043    0         0      328,982         r31_release.rst
R32t   lzmf_engine  glob. rt.  \-          \-          \-        0         \-     356,394         r32_release.rst
R32t   lzmf_top     glob. rt.  \-          \-          \-        170       \-     \-              r32_release.rst
R32u   lzmf_top     glob. rt.  \-          \-          \-        109       \-     \-              r32_release.rst
R32v   lzmf_top     glob. rt.  \-          \-          \-        117       \-     \-              r32_release.rst
R32g   lzmf_top     glob. rt.  \-          \-          \-        \-        \-     \-              r32_release.rst
R32e   lzmf_engine  routed     -0.090      -0.729      +0.051    \-        0      358,240         r32_release.rst
R32f   lzmf_top     glob. rt.  \-          \-          \-        0         \-     \-              r32_release.rst
R32s   lzmf_engine  routed     \-          \-          \-        \-        \-     \-              r32_release.rst
R32w   lzmf_engine  routed     \-          \-          \-        \-        \-     \-              r32_release.rst
R32    lzmf_engine  routed     -0.032      -0.042      +0.051    \-        0      358,290         r32_release.rst
R32    lzmf_top     routed     +0.210      0           +0.080    0         0      331,830         r32_release.rst
R32y   lzmf_engine  routed     +0.048      0           +0.046    \-        0      359,820         r32_release.rst
R32z   lzmf_engine  cts        \-          \-          \-        \-        \-     \-              r32_release.rst
R33    lzmf_engine  routed     \-          \-          \-        \-        \-     \-              r36_release.rst
R33t   lzmf_engine  routed     +0.180      0           +0.028    \-        0      361,895         r36_release.rst
R34    lzmf_engine  routed     \-          \-          \-        \-        \-     \-              r36_release.rst
R35e   lzmf_engine  routed     -0.241      -0.706      \-        \-        \-     \-              r36_release.rst
R35e   lzmf_top     routed     \-          \-          \-        \-        \-     \-              r36_release.rst
R36    lzmf_engine  routed     -0.182      -0.499      +0.049    \-        0      362,210         r36_release.rst
R36    lzmf_top     routed     +0.039      0           +0.080    0         0      332,110         r36_release.rst
R37e   lzmf_engine  routed     +0.104      0           +0.046    \-        0      363,560         r36_release.rst
R37t   lzmf_top     routed     +0.192      0           +0.080    0         0      332,470         r36_release.rst
R38    lzmf_engine  routed     +0.104      0           +0.046    \-        0      363,560         r38_release.rst
R38    lzmf_top     routed     +0.192      0           +0.080    0         0      332,470         r38_release.rst
E1     lzmf_top     eco        +0.191      0           +0.080    \-        0      332,469         r39_release.rst
R39    lzmf_engine  routed     +0.104      0           +0.046    \-        0      363,560         r39_release.rst
R39    lzmf_top     eco        +0.191      0           +0.080    \-        0      332,469         r39_release.rst
R40d   lzmf_engine  routed     +0.104      0           +0.046    \-        0      363,560         r41_release.rst
R40d   lzmf_top     routed     +0.435      0           +0.058    \-        0      330,210         r41_release.rst
R40e   lzmf_top     routed     \-          \-          \-        \-        0      \-              r41_release.rst
R40    lzmf_top     routed     \-          \-          \-        \-        0      \-              r41_release.rst
R41    lzmf_engine  routed     +0.104      0           +0.046    \-        0      363,560         r41_release.rst
R41    lzmf_top     routed     +0.187      0           +0.080    \-        0      329,820         r41_release.rst
R42    lzmf_top     routed     +0.185      0           -0.024    \-        0      \-              r43_release.rst
R43a   lzmf_top     cts        \-          \-          \-        \-        \-     \-              r43_release.rst
R43    lzmf_engine  routed     +0.104      0           +0.046    \-        0      363,560         r43_release.rst
R43    lzmf_top     routed     +0.223      0           +0.080    \-        0      334,660         r43_release.rst
R44    lzmf_engine  routed     +0.104      0           +0.046    \-        0      363,560         r44_release.rst
R44    lzmf_top     routed     +0.172      0           +0.077    \-        0      334,200         r44_release.rst
R45a   lzmf_engine  routed     \-          \-          \-        \-        \-     \-              r45_antenna.rst
R45e   lzmf_engine  routed     +0.105      0           +0.049    \-        0      \-              r45_antenna.rst
R46a   lzmf_engine  routed     +0.086      0           +0.046    \-        0      368,790         r46_antenna_mend.rst
R46t   lzmf_top     routed     \-          \-          \-        \-        0      \-              r46_antenna_mend.rst
R46    lzmf_engine  routed     +0.083      0           +0.047    \-        0      368,760         r46_antenna_mend.rst
R46    lzmf_top     routed     +0.322      0           +0.060    \-        0      339,690         r46_antenna_mend.rst
R47f   lzmf_top     floorplan  \-          \-          \-        \-        \-     \-              r47_topmetal2.rst
R47    lzmf_engine  routed     +0.083      0           +0.047    \-        0      368,760         r47_topmetal2.rst
R47    lzmf_top     routed     +0.322      0           +0.060    \-        0      339,690         r47_topmetal2.rst
R48    lzmf_engine  routed     +0.156      0           +0.047    \-        0      369,154         r48_clock_hold.rst
R48    lzmf_top     eco        \-          \-          \-        \-        \-     \-              r48_clock_hold.rst
=====  ===========  =========  ==========  ==========  ========  ========  =====  ==============  ===================================
