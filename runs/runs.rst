Runs
====

One row for each run that decided something. Setup is at the slow corner
with 5% derates and 250 ps uncertainty, hold at the worst corner. Up to R05
the figures rest on placement parasitics, and R06 and R08 are sign-off's own
extraction. Area is standard-cell area. The commit column gives the RTL the
run used, and the flow's commit where it matters.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ns
     - TNS, ns
     - Hold, ns
     - Overflow
     - DRC
     - Area, um2
     - Record
   * - R01 nine lanes
     - f116068
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 740,208
     - r01_first_synthesis.rst
   * - R01 five lanes
     - f116068
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 650,880
     - r01_first_synthesis.rst
   * - R02 before the mode_sel fix
     - ba9ecfc (RTL)
     - placement
     - -1.870
     - -29.6
     - not run
     - not run
     - not run
     - 
     - r02_first_placement.rst
   * - R02
     - e6eae5e (RTL)
     - placement
     - -0.151
     - -0.639
     - not run
     - not run
     - not run
     - 791,291 after repair
     - r02_first_placement.rst
   * - R03
     - 3bbce7c
     - placement
     - -0.203
     - -1.342
     - not run
     - not run
     - not run
     - 798,207 after repair
     - r03_pixel_port_decision.rst
   * - R04
     - 3bbce7c (RTL)
     - clock tree
     - -0.635
     - -19.0
     - +0.039
     - 15 (run 3)
     - not run
     - 843,368
     - r04_clock_tree.rst
   * - R05 region adjustment trial
     - d241658 (RTL)
     - global route
     - 
     - 
     - 
     - 593
     - not run
     - 
     - r05_pixel_port_fence.rst
   * - R05 no fence
     - 8e6571c (RTL)
     - global route (antenna repair stopped)
     - -0.265 after the tree
     - 
     - +0.029
     - 20
     - not run
     - 
     - r05_pixel_port_fence.rst
   * - R05 fence
     - 099fd4a (RTL)
     - clock tree
     - -0.073
     - 
     - +0.030
     - 9
     - not run
     - 
     - r05_pixel_port_fence.rst
   * - R06
     - 8286482 (flow), 099fd4a (RTL)
     - GDS, whole sign-off
     - -3.443
     - -30.09
     - -0.045
     - 0
     - 0
     - 825,813
     - r06_first_full_run.rst
   * - R07 second ECO round
     - by hand on R06
     - ECO, finish
     - -1.948 (flow extraction)
     - -17.99
     - -0.125
     - 
     - not run
     - 
     - r06_first_full_run.rst
   * - R08 clean checkout
     - 75cf63e
     - GDS, whole sign-off, own checks
     - -1.841
     - -19.39
     - -0.118
     - 0
     - 0
     - 826,454
     - r08_clean_signoff.rst
   * - R09 channel and port buffers
     - flow of 33e50d8 without the clock changes of R10, RTL 099fd4a
     - GDS; slack, clocks, electrical and antenna checks
     - -0.597
     - -12.66
     - -0.048
     - 0
     - 0
     - 834,724
     - r09_channel_buffers.rst
   * - R10 clock changes
     - 896d2f5 (flow), 099fd4a (RTL)
     - GDS, whole sign-off, own checks
     - -0.898
     - -10.15
     - met
     - 0
     - 0
     - 835,049
     - r09_channel_buffers.rst
   * - R11 gate delays (trial)
     - not committed
     - clock tree; stopped in routing
     - -0.121 after the tree
     - 
     - 
     - 0
     - not run
     - 
     - r09_channel_buffers.rst
   * - T1 (trial)
     - working tree after 9ad83e5, RTL 099fd4a
     - global routing; stopped for T4
     - -0.558 on global routes
     - 
     - 
     - 
     - not run
     - 
     - r12_closure.rst
   * - T2 (trial)
     - working tree after b477806
     - clock tree; stopped in legalization (DPL-0016)
     - -0.099 after placement
     - 
     - 
     - 
     - not run
     - 
     - r12_closure.rst
   * - T4 (trial)
     - fd8c811 with the first tap search
     - ECO
     - -0.454 extracted after routing
     - -4.2
     - -0.453
     - 0
     - not run
     - 
     - r12_closure.rst
   * - R12 clean checkout
     - bbeed22
     - GDS, whole sign-off, own checks
     - -0.262
     - -1.95
     - -0.002
     - 0
     - 0
     - 827,424
     - r12_closure.rst
   * - T6 (trial)
     - working tree after bb7b1d1, R12's floorplan
     - detailed routing; stopped for T6b
     - -0.174 on global routes
     - 
     - 
     - 
     - not run
     - 
     - r13_closure.rst
   * - T6b (trial)
     - working tree at c047a37, T6's placement
     - finishing
     - -0.006 extracted
     - 
     - -0.016
     - 0
     - not run
     - 
     - r13_closure.rst
   * - R13 clean checkout
     - c047a37
     - GDS, whole sign-off, own checks
     - -0.006
     - -0.006
     - -0.016
     - 0
     - 0
     - 828,778
     - r13_closure.rst
   * - T7 (trial)
     - working tree after 75dd5e3, T6b's ECO database
     - second ECO round, whole sign-off
     - +0.021 extracted
     - 
     - +0.040
     - 0
     - 0
     - 
     - r13_closure.rst
   * - T8 (trial)
     - working tree after 75dd5e3, T6b's tree
     - antenna repair before detailed routing
     - -0.050 on global routes
     - 
     - -0.268
     - 
     - not run
     - 
     - r13_closure.rst
   * - R14 clean checkout
     - 03fcd81
     - GDS, whole sign-off, own checks
     - -0.032
     - -0.032
     - +0.033
     - 0
     - 0
     - 828,947
     - r14_closure.rst
   * - T9b (trial)
     - working tree after 03fcd81, R14's first ECO round
     - second ECO round
     - +0.035 extracted
     - 
     - +0.033
     - 
     - not run
     - 
     - r14_closure.rst
   * - T9 (trial)
     - working tree at 97fddab's flow, R14's routed database
     - both ECO rounds, GDS, whole sign-off (PASS), own checks
     - +0.035
     - 0
     - +0.002
     - 0
     - 0
     - 829,264
     - r14_closure.rst
   * - R15 clean checkout
     - ef8d775 (flow of 97fddab)
     - GDS, whole sign-off (PASS), own checks
     - +0.035
     - 0
     - +0.002
     - 0
     - 0
     - 829,264
     - r15_closure.rst
   * - B16 clean build
     - 040d593 (R15's flow)
     - routing
     - -0.227
     - 
     - -0.291
     - 0
     - 
     - 
     - b16_estimates.rst
   * - T10a (trial)
     - working tree after 040d593, B16's floorplan
     - placement (diverged, GPL-0305)
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - t10_mode_selector_fence.rst
   * - T10b (trial)
     - working tree after 040d593, B16's floorplan
     - placement
     - 0.000
     - 0.000
     - not run
     - not run
     - not run
     - 777,403
     - t10_mode_selector_fence.rst
   * - T10c (trial)
     - working tree after e31f3f1, B16's floorplan
     - placement
     - -0.017
     - -0.017
     - not run
     - not run
     - not run
     - 783,685
     - t10_mode_selector_fence.rst
   * - T10d (trial)
     - working tree after e31f3f1, B16's floorplan
     - placement
     - -0.753
     - -5.113
     - not run
     - not run
     - not run
     - 772,780
     - t10_mode_selector_fence.rst
   * - T11 (trial)
     - 6ac3dd4, B16's routed database
     - two ECO rounds
     - +0.057
     - 
     - +0.002
     - 0
     - 
     - 
     - t12_last_eco_round.rst
   * - R16 clean checkout
     - 6ac3dd4
     - stopped in routing
     - 
     - 
     - 
     - 
     - 
     - 
     - t12_last_eco_round.rst
   * - R17 clean checkout
     - 2b57fd2
     - stopped in routing
     - 
     - 
     - 
     - 
     - 
     - 
     - t12_last_eco_round.rst
   * - T12 (trial)
     - working tree after 2b57fd2, T11's second round
     - last ECO round
     - +0.137
     - 0
     - +0.040
     - 0
     - 
     - 
     - t12_last_eco_round.rst
   * - T12b (trial)
     - 90fdd36, T11's second round
     - last ECO round, GDS, whole sign-off (PASS), own checks
     - +0.137
     - 0
     - +0.039
     - 0
     - 0
     - 829,384
     - t12_last_eco_round.rst
   * - T13 (trial)
     - working tree after 4944107, cell Liberty 0.1.4
     - clock tree, stopped
     - -0.130
     - 
     - +0.040
     - 
     - 
     - 
     - r21_closure.rst
   * - R18 clean checkout
     - b3e15ab
     - whole sign-off (FAIL: slack, clocks), own checks
     - -0.053
     - -0.145
     - +0.041
     - 0
     - 0
     - 831,345
     - r21_closure.rst
   * - T14 (trial)
     - working tree after b3e15ab, R18's first ECO round
     - second ECO round
     - +0.012
     - 0
     - +0.039
     - 0
     - 
     - 
     - r21_closure.rst
   * - T15 (trial)
     - working tree after b3e15ab, R18's first ECO round
     - second ECO round
     - +0.131
     - 0
     - +0.039
     - 0
     - 
     - 
     - r21_closure.rst
   * - R20 on R18's routing
     - 9ee2569
     - stopped in the first ECO round (nine Metal5 shorts)
     - 
     - 
     - 
     - 0
     - 9
     - 
     - r21_closure.rst
   * - R21 on R18's routing
     - 3098b23
     - whole sign-off (PASS), own checks, release run
     - +0.139
     - 0
     - +0.040
     - 0
     - 0
     - 831,218
     - r21_closure.rst
   * - R22 clean checkout
     - c5c9e44
     - finishing (every database equal to R21's), stopped in the views
     - 
     - 
     - 
     - 
     - 
     - 
     - r21_closure.rst
