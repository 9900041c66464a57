Runs
====

One row a run that decided something. Setup and hold are the worst slack at
the stage reached (setup at SS, hold at FF, ideal clocks before the tree).
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - first synthesis, depth 16
     - ``sre_slice``
     - synthesis
     - +0.007 (estimate)
     - 0
     - 
     - 
     - 
     - 2,113
     - 40fe853 (depth 16)
   * - first synthesis, depth 32
     - ``sre_slice``
     - synthesis
     - +0.006 (estimate)
     - 0
     - 
     - 
     - 
     - 2,860
     - 40fe853
   * - placement
     - ``sre_slice``
     - placement
     - +0.102
     - 0
     - -0.010
     - not routed
     - not routed
     - 3,824
     - 5a4c3df
   * - placement
     - ``sre_front``
     - placement
     - +0.062
     - 0
     - -0.009
     - not routed
     - not routed
     - 706
     - 5a4c3df
   * - placement
     - ``windlass_sre``
     - placement
     - +0.275
     - 0
     - -0.006
     - not routed
     - not routed
     - 551
     - 5a4c3df
   * - routed, whole sign-off
     - ``sre_slice``
     - GDS, sign-off (drop open)
     - +0.016
     - 0
     - +0.002
     - 0
     - 0
     - 4,201
     - a8fea94
   * - routed
     - ``sre_front``
     - GDS
     - +0.024
     - 0
     - +0.008
     - 0
     - 0
     - 
     - a8fea94
   * - clock tree and global route
     - ``windlass_sre``
     - global route (stops)
     - +0.106
     - 
     - +0.010
     - 4,305
     - 
     - 
     - a8fea94
   * - top routed, pin notches
     - ``windlass_sre``
     - GDS
     - +0.130
     - 0
     - +0.017
     - 0
     - 0
     - 
     - 4c8422d
   * - final, link hold budget, whole sign-off
     - ``sre_slice``
     - GDS, SIGNOFF PASS
     - +0.033
     - 0
     - +0.004
     - 0
     - 0
     - 4,167
     - 3ed5b82
   * - final, link hold budget, whole sign-off
     - ``sre_front``
     - GDS, SIGNOFF PASS
     - +0.052
     - 0
     - +0.009
     - 0
     - 0
     - 894
     - 3ed5b82
   * - final, link hold budget, whole sign-off
     - ``windlass_sre``
     - GDS, SIGNOFF PASS
     - +0.162
     - 0
     - +0.008
     - 0
     - 0
     - 403
     - 3ed5b82
   * - final, ring_capture hold untimed, whole sign-off
     - ``sre_slice``
     - GDS, SIGNOFF PASS
     - +0.030
     - 0
     - +0.002
     - 0
     - 0
     - 4,166
     - 68d121d
   * - final, ring_capture hold untimed, whole sign-off
     - ``sre_front``
     - GDS, SIGNOFF PASS
     - +0.051
     - 0
     - +0.010
     - 0
     - 0
     - 896
     - 68d121d
   * - final, ring_capture hold untimed, whole sign-off
     - ``windlass_sre``
     - GDS, SIGNOFF PASS
     - +0.153
     - 0
     - +0.015
     - 0
     - 0
     - 406
     - 68d121d
   * - final, port references per corner, whole sign-off
     - ``sre_slice``
     - GDS, SIGNOFF PASS
     - +0.030
     - 0
     - +0.007
     - 0
     - 0
     - 4,148
     - d6b23bc
   * - final, port references per corner, whole sign-off
     - ``sre_front``
     - GDS, SIGNOFF PASS
     - +0.062
     - 0
     - +0.008
     - 0
     - 0
     - 888
     - d6b23bc
   * - final, port references per corner, whole sign-off
     - ``windlass_sre``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - d6b23bc
   * - ECO, serial compares, whole sign-off
     - ``sre_slice-eco``
     - GDS, SIGNOFF PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - 6e718ef
   * - ECO, serial compares, whole sign-off
     - ``windlass_sre-eco``
     - GDS, SIGNOFF OPEN (``frozen`` refused, finding ECO-7)
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 682c00c
   * - clean checkout, whole sign-off
     - ``sre_slice``
     - GDS, SIGNOFF PASS
     - +0.030
     - 0
     - +0.007
     - 0
     - 0
     - 4,148
     - a622535
   * - clean checkout, whole sign-off
     - ``sre_front``
     - GDS, SIGNOFF PASS, release PASS
     - +0.062
     - 0
     - +0.008
     - 0
     - 0
     - 888
     - a622535
   * - clean checkout, whole sign-off
     - ``windlass_sre``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - a622535
   * - clean checkout, whole sign-off
     - ``sre_slice-eco``
     - GDS, SIGNOFF PASS, release PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - a622535
   * - clean checkout, whole sign-off, no frozen table
     - ``windlass_sre-eco``
     - GDS, SIGNOFF PASS, release PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - a622535
   * - clean checkout, metal-only, whole sign-off
     - ``sre_slice-metal``
     - GDS, SIGNOFF PASS, release PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - d7e99ea
   * - clean checkout, metal-only, whole sign-off
     - ``windlass_sre-metal``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - d7e99ea
   * - clean checkout, ``make signoff`` over seven configurations
     - ``sre_slice``
     - GDS, SIGNOFF PASS
     - +0.030
     - 0
     - +0.007
     - 0
     - 0
     - 4,148
     - 6a91d49
   * - clean checkout, ``make signoff`` over seven configurations
     - ``sre_front``
     - GDS, SIGNOFF PASS, release PASS
     - +0.062
     - 0
     - +0.008
     - 0
     - 0
     - 888
     - 6a91d49
   * - clean checkout, ``make signoff`` over seven configurations
     - ``windlass_sre``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 6a91d49
   * - clean checkout, ``make signoff`` over seven configurations
     - ``sre_slice-eco``
     - GDS, SIGNOFF PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - 6a91d49
   * - clean checkout, ``make signoff`` over seven configurations
     - ``windlass_sre-eco``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 6a91d49
   * - clean checkout, ``make signoff`` over seven configurations
     - ``sre_slice-metal``
     - GDS, SIGNOFF PASS, release PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - 6a91d49
   * - clean checkout, ``make signoff`` over seven configurations
     - ``windlass_sre-metal``
     - GDS, SIGNOFF PASS, release PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 6a91d49
   * - clean checkout, ``make signoff`` with the fixed bench
     - ``sre_slice``
     - GDS, SIGNOFF PASS
     - +0.030
     - 0
     - +0.007
     - 0
     - 0
     - 4,148
     - 0b8d718
   * - clean checkout, ``make signoff`` with the fixed bench
     - ``sre_front``
     - GDS, SIGNOFF PASS, release PASS
     - +0.062
     - 0
     - +0.008
     - 0
     - 0
     - 888
     - 0b8d718
   * - clean checkout, ``make signoff`` with the fixed bench
     - ``windlass_sre``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 0b8d718
   * - clean checkout, ``make signoff`` with the fixed bench
     - ``sre_slice-eco``
     - GDS, SIGNOFF PASS, release PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - 0b8d718
   * - clean checkout, ``make signoff`` with the fixed bench
     - ``windlass_sre-eco``
     - GDS, SIGNOFF PASS, release PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 0b8d718
   * - clean checkout, ``make signoff`` with the fixed bench
     - ``sre_slice-metal``
     - GDS, SIGNOFF PASS, release PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - 0b8d718
   * - clean checkout, ``make signoff`` with the fixed bench
     - ``windlass_sre-metal``
     - GDS, SIGNOFF PASS, release PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 0b8d718
   * - 1 GHz grade, first placement
     - ``sre_slice``
     - placement
     - +0.057
     - 0
     - -0.012
     - 
     - 
     - 3,815
     - before 77414b7
   * - 1 GHz grade, first placement
     - ``sre_front``
     - placement
     - +0.051
     - 0
     - -0.009
     - 
     - 
     - 712
     - before 77414b7
   * - 1 GHz grade, first placement
     - ``windlass_sre``
     - placement
     - +0.117
     - 0
     - +0.022
     - 
     - 
     - 510
     - before 77414b7
   * - 1 GHz grade, first whole sign-off of the slice
     - ``sre_slice-1ghz``
     - GDS, SIGNOFF FAIL (one slew over)
     - +0.034
     - 0
     - +0.007
     - 0
     - 0
     - 4,135
     - 77414b7
   * - clean checkout, the 1 GHz grade
     - ``sre_slice-1ghz``
     - GDS, SIGNOFF PASS, release PASS
     - +0.034
     - 0
     - +0.007
     - 0
     - 0
     - 4,135
     - c7a26c9
   * - clean checkout, the 1 GHz grade
     - ``sre_front-1ghz``
     - GDS, SIGNOFF PASS, release PASS
     - +0.050
     - 0
     - +0.010
     - 0
     - 0
     - 886
     - c7a26c9
   * - clean checkout, the 1 GHz grade
     - ``windlass_sre-1ghz``
     - GDS, SIGNOFF PASS, release PASS
     - +0.094
     - 0
     - +0.012
     - 0
     - 0
     - 383
     - c7a26c9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``sre_slice``
     - GDS, SIGNOFF PASS
     - +0.030
     - 0
     - +0.007
     - 0
     - 0
     - 4,148
     - aa258e9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``sre_front``
     - GDS, SIGNOFF PASS
     - +0.062
     - 0
     - +0.008
     - 0
     - 0
     - 888
     - aa258e9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``windlass_sre``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - aa258e9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``sre_slice-eco``
     - GDS, SIGNOFF PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - aa258e9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``windlass_sre-eco``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - aa258e9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``sre_slice-metal``
     - GDS, SIGNOFF PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - aa258e9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``windlass_sre-metal``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - aa258e9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``sre_slice-1ghz``
     - GDS, SIGNOFF PASS
     - +0.034
     - 0
     - +0.007
     - 0
     - 0
     - 4,135
     - aa258e9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``sre_front-1ghz``
     - GDS, SIGNOFF PASS
     - +0.050
     - 0
     - +0.010
     - 0
     - 0
     - 886
     - aa258e9
   * - clean checkout, ``make signoff`` over all ten configurations
     - ``windlass_sre-1ghz``
     - GDS, SIGNOFF PASS
     - +0.094
     - 0
     - +0.012
     - 0
     - 0
     - 383
     - aa258e9
   * - release 2.1, first pass (register-file clock gates)
     - ``sre_slice-1ghz-lp``
     - GDS, SIGNOFF PASS
     - +0.029
     - 0
     - +0.007
     - 0
     - 0
     - 4,094
     - 81993f2
   * - release 2.1, first pass (register-file clock gates)
     - ``sre_front-1ghz-lp``
     - GDS, SIGNOFF PASS
     - +0.044
     - 0
     - +0.007
     - 0
     - 0
     - 837
     - 81993f2
   * - release 2.1, first pass (register-file clock gates)
     - ``windlass_sre-1ghz-lp``
     - GDS, SIGNOFF PASS
     - +0.086
     - 0
     - +0.014
     - 0
     - 0
     - 368
     - 81993f2
   * - clean checkout, ``make signoff-2.1``
     - ``sre_slice-1ghz-lp``
     - GDS, SIGNOFF PASS
     - +0.029
     - 0
     - +0.007
     - 0
     - 0
     - 4,094
     - 0f180c8
   * - clean checkout, ``make signoff-2.1``
     - ``sre_front-1ghz-lp``
     - GDS, SIGNOFF PASS
     - +0.044
     - 0
     - +0.007
     - 0
     - 0
     - 837
     - 0f180c8
   * - clean checkout, ``make signoff-2.1``
     - ``windlass_sre-1ghz-lp``
     - GDS, SIGNOFF PASS
     - +0.086
     - 0
     - +0.014
     - 0
     - 0
     - 368
     - 0f180c8
   * - clean checkout at 2f9850d, ``make signoff-800``
     - ``sre_slice``
     - GDS, SIGNOFF PASS
     - +0.030
     - 0
     - +0.007
     - 0
     - 0
     - 4,148
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-800``
     - ``sre_front``
     - GDS, SIGNOFF PASS
     - +0.062
     - 0
     - +0.008
     - 0
     - 0
     - 888
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-800``
     - ``windlass_sre``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-800``
     - ``sre_slice-eco``
     - GDS, SIGNOFF PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-800``
     - ``windlass_sre-eco``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-800``
     - ``sre_slice-metal``
     - GDS, SIGNOFF PASS
     - +0.026
     - 0
     - +0.006
     - 0
     - 0
     - 4,158
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-800``
     - ``windlass_sre-metal``
     - GDS, SIGNOFF PASS
     - +0.161
     - 0
     - +0.013
     - 0
     - 0
     - 413
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-2.0``
     - ``sre_slice-1ghz``
     - GDS, SIGNOFF PASS
     - +0.034
     - 0
     - +0.007
     - 0
     - 0
     - 4,135
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-2.0``
     - ``sre_front-1ghz``
     - GDS, SIGNOFF PASS
     - +0.050
     - 0
     - +0.010
     - 0
     - 0
     - 886
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-2.0``
     - ``windlass_sre-1ghz``
     - GDS, SIGNOFF PASS
     - +0.094
     - 0
     - +0.012
     - 0
     - 0
     - 383
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-2.1``
     - ``sre_slice-1ghz-lp``
     - GDS, SIGNOFF PASS
     - +0.029
     - 0
     - +0.007
     - 0
     - 0
     - 4,094
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-2.1``
     - ``sre_front-1ghz-lp``
     - GDS, SIGNOFF PASS
     - +0.044
     - 0
     - +0.007
     - 0
     - 0
     - 837
     - 2f9850d
   * - clean checkout at 2f9850d, ``make signoff-2.1``
     - ``windlass_sre-1ghz-lp``
     - GDS, SIGNOFF PASS
     - +0.086
     - 0
     - +0.014
     - 0
     - 0
     - 368
     - 2f9850d

Records:
* :doc:`clean_build`
* :doc:`grade_1ghz`
* :doc:`link_budgets_1ghz`
* :doc:`period_sweep`
* :doc:`flat_timing`
* :doc:`metal_slice`
* :doc:`metal_credit_base`
* :doc:`first_synthesis`
* :doc:`placement`
* :doc:`bench`
* :doc:`clock_tree`
* :doc:`register_file_pins`
* :doc:`routing`
* :doc:`signoff_slice`
* :doc:`top_routing`
* :doc:`signoff_final`
* :doc:`hold_correlation`
* :doc:`eco_slice`
* :doc:`release`
* :doc:`release_2_1`
