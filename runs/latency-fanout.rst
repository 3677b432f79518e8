Latency and fanout report
=========================

The hand-off includes a latency and fanout report of the final design. These are its two parts from the whole run of
``c9099b5`` (Back end to GDS, section Whole run of c9099b5), where ``make signoff`` ran them among its own checks at
4 threads. ``make netlist-latency`` wrote ``final/latency.rpt`` with ``scripts/netlist_latency.py``, and ``make
fanout-report`` wrote ``final/fanout.rpt`` with ``scripts/fanout_report.tcl``.

Detection latency
-----------------

The latency check runs the bench's ``workload`` and ``single_carrier`` tests on the RTL and on the final netlist
(``final/meghna_sfd.v``) in Verilator, and compares the detection latency that the bench measures.

.. code-block:: text

    RTL detect_latency_cycles: 41 (the bench on the RTL)

    run             netlist       bench       detect_latency_cycles  other figures                                       seconds
    workload        RTL           BENCH PASS  41                     block_cycles 72.54, block_offsets 9                 9
    single_carrier  RTL           BENCH PASS  41                     single_carrier_block_cycles 76.01, block_offsets 9  3
    workload        meghna_sfd.v  BENCH PASS  41                     block_cycles 72.54, block_offsets 9                 1158
    single_carrier  meghna_sfd.v  BENCH PASS  41                     single_carrier_block_cycles 76.01, block_offsets 9  418

    netlist_latency: PASS, detect_latency_cycles 41 in every run, as on the RTL; 1823 s in all

Register fanout
---------------

The fanout report counts the loads of every register and SRAM output of the final database through buffers and
inverters. The limit is 24 loads. The largest register outputs have 24, among them six clones of
``bank_mux/column_select_carrier[2]``.

.. code-block:: text

    Register outputs with the most loads (limit 24)
     loads   buffers  output
        24         3  bank_mux/column_select_carrier\[2\]$_SDFF_PP0__clone12/Q
        24         5  bank_mux/column_select_carrier\[2\]$_SDFF_PP0__clone15/Q
        24         7  bank_mux/column_select_carrier\[2\]$_SDFF_PP0__clone18/Q
        24         4  bank_mux/column_select_carrier\[2\]$_SDFF_PP0__clone3/Q
        24         5  bank_mux/column_select_carrier\[2\]$_SDFF_PP0__clone6/Q
        24         4  bank_mux/column_select_carrier\[2\]$_SDFF_PP0__clone9/Q
        24         3  fi_despread/chip_count\[2\]$_SDFFE_PP0P_/Q
        24         3  fi_despread/chip_turn_im\[9\]$_DFF_P_/Q
    ...
    Register outputs: 13379, over the limit: 0, largest: 24 loads
    SRAM outputs: 512, over the limit: 0, largest: 1 loads
    fanout: PASS, 13379 register and 512 SRAM outputs within 24 loads, largest 24, in build/final/meghna_sfd.odb

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - whole run of c9099b5
   * - detection latency
     - fixed, at most 44 cycles
     - 41 cycles in all four runs, on the RTL and the final netlist
   * - register fanout after routing
     - at most 24 loads
     - 24 at most, over 13,379 register and 512 SRAM outputs

The latency check measures only the two bench tests above on the final netlist. Sign-off's gate-level simulation of
the same run passed on both netlists, and this record does not take latency figures from it. The fanout report leaves
out the clock gates, whose outputs drive the clock trees.
