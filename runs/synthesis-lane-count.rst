First synthesis and the lane count
==================================

The first synthesis of the full RTL was run at ``NUM_LANES`` 8, 9 and 10 with ``make cells NUM_LANES=N`` (ORFS
synthesis, hierarchical, ABC area script, with the buffers that ABC left counted apart), on the RTL of commit
``a577898``. Tie cells are counted apart; the flow adds one for every flop's unused reset pin later.

.. list-table:: Synthesized standard cells
   :header-rows: 1

   * - ``NUM_LANES``
     - cells without buffers
     - buffers
     - flops
     - cell area (um2, without buffers)
   * - 8
     - 66,676
     - 4,011
     - 9,707
     - 992,963
   * - 9
     - 68,667
     - 4,109
     - 10,005
     - 1,023,008
   * - 10
     - 70,383
     - 4,150
     - 10,309
     - 1,051,634

A lane costs about 1,850 cells, with its share of the accumulator and the serializer. Every setting
lies about twice above the 33,000 cells of the requirements, so no lane count comes near it. Eight lanes comes nearest,
but a block of 8 offsets in a 72-cycle slot has no throughput margin: the bench measures 9.04 cycles per offset in the
workload and 9.45 on one carrier at 8 lanes, against the target of 9. ``NUM_LANES`` is therefore set to 9, the least
that meets the throughput target (8.05 and 8.45 cycles per offset in the same runs).

At commit ``a577898`` the count is also 4% above the planned-size ceiling of 66,000 cells in the specification's limits, and within the
sign-off bar of 1.5 times that figure. The plan's estimate of 38,000 cells is corrected by unit below. Nothing was
padded or cut.

.. list-table:: Cells by unit at 9 lanes, against the plan's estimate at 8 lanes
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan
   * - ``sfd_corr_lane`` (9)
     - 10,287
     - 918
     - 8,000
   * - ``sfd_search_ctrl``
     - 11,035
     - 730
     - 1,000
   * - ``sfd_power_det``
     - 9,798
     - 1,113
     - 6,500
   * - ``sfd_coh_acc``
     - 7,553
     - 1,710
     - 4,300
   * - ``sfd_rotator``
     - 5,289
     - 372
     - 6,000
   * - ``sfd_fi_despread``, ``sfd_fht32``
     - 8,148
     - 1,121
     - 2,500
   * - ``sfd_tracker``, ``sfd_noise_est``, ``sfd_report``
     - 8,357
     - 1,148
     - 3,300
   * - ``sfd_ingress``, ``sfd_history_bank`` (8), ``sfd_bank_mux``
     - 5,125
     - 2,250
     - 3,760
   * - ``sfd_axil_regs``, top, wrappers
     - 2,626
     - 573
     - 2,150

The largest departures are the search controller, which evaluates every carrier's start, loss and jump rules in
every cycle on 24-bit positions, the FI path, whose consecutive-chip coding needs a frequency turn of every chip sum,
and the power detector's six 19-bit squarers. These are the candidates for a smaller implementation before RTL freeze.

The timing fixes of commit ``27b5d56`` (registered configuration copy, report register, decision bases computed a
cycle ahead) raised the count at 9 lanes to 71,980 cells without buffers and 10,606 flops, 9% above the ceiling; the
search controller alone grew from 11,035 to 13,713 cells.
The same RTL synthesizes to 69,701 cells at 8 lanes and 73,308 at 10 (without buffers), so a lane now adds about 1,150
cells and no lane count brings the design near the planned size.
