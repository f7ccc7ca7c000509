Runs
====

One row for each run that decided something. Timing is at the slow corner
with 5% derates and 250 ps uncertainty. Area is standard-cell area. The
commit column gives the RTL the run used; the placement runs used the flow
scripts as committed with this table.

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
