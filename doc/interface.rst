Meghna-SFD interface
====================

This document gives what you see at the ports and registers of ``meghna_sfd``: the ports, the report formats, the
register map, the AXI4-Lite timing, and the outcome wherever two requests meet on one address or resource. Cycle numbers
and the rules they refer to are those of the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north, centre
     - core clock, 136 MHz
   * - ``rst_n``
     - in
     - 1
     - (any time)
     - north, centre
     - core reset, active low, synchronised inside
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - north, centre
     - a symbol is offered
   * - ``sym_ready``
     - out
     - 1
     - ``clk``
     - north, centre
     - high whenever the core is out of reset
   * - ``sym_i``, ``sym_q``
     - in
     - 8 each
     - ``clk``
     - north, centre
     - in-phase and quadrature parts, two's complement
   * - ``sym_tag``
     - in
     - 3
     - ``clk``
     - north, centre
     - carrier number
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - south, centre
     - a report is presented
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - south, centre
     - the receiver takes the report
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - south, centre
     - the report
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - AXI clock, ``clk`` divided by two at the source, rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - (any time)
     - west
     - AXI reset, active low, synchronised inside
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - west
     - write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - west
     - write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - west
     - write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - west
     - read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - west
     - read data channel
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - ``clk``
     - west
     - scan shift enable, scan mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chain's clock
     - west
     - scan chains; ``scan_out`` is tied low in the RTL and driven by the stitched chains

Reset timing
~~~~~~~~~~~~

Each domain is in reset in the cycles of its own clock that the table gives, for a reset port low from the start of
cycle n to the start of cycle n+k (specification, sections Resets and Modes). In scan mode you must hold ``axi_rst_n``
over whole ``axi_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - mode
     - in reset
     - first cycle out of reset
   * - functional (``scan_mode`` 0)
     - n+2 to n+k+1
     - n+k+2
   * - scan (``scan_mode`` 1)
     - n to n+k-1, exactly the cycles in which the port is low
     - n+k

``sym_ready``, ``rpt_valid``, the STATUS register's ``core_reset`` bit and the SLVERR of core-domain registers follow
the core domain's reset in the same ``clk`` cycle. The AXI ready and valid outputs follow the AXI domain's reset in the
same ``axi_clk`` cycle, and the core's copy of the carrier enables is forced to 0 at the end of every core cycle of an
AXI reset.

Symbol input
~~~~~~~~~~~~

A symbol is transferred at the end of every ``clk`` cycle in which ``sym_valid`` and ``sym_ready`` are both high.
``sym_ready`` is low while the core is in reset and high in every other cycle, including the first cycle out of reset; it
never depends on ``sym_valid``. Symbols of a disabled carrier are transferred and discarded.

Report output
~~~~~~~~~~~~~

A report leaves at the end of every cycle in which ``rpt_valid`` and ``rpt_ready`` are both high. ``rpt_valid`` and
``rpt_data`` hold until then. ``rpt_valid`` is low while the core is in reset, and a report presented when the core
enters reset is lost with the rest of the core state.

Report formats
--------------

Every report has its type in bits 63 to 61, its carrier in bits 60 to 58, and the 16-bit cycle stamp of its job in bits
15 to 0. For a block or FI report the stamp is the cycle counter's value in the cycle in which the job's last read was at
the SRAM pins; for a loss report it is the counter's value in the cycle in which the report was issued. Unused bits are 0.

.. list-table:: DETECT (type 1), an acquisition block's hit
   :header-rows: 1

   * - bits
     - field
   * - 57:55
     - bin index i (0 to 4, frequency bin i - 2)
   * - 54:31
     - detected SOSF position q (24-bit symbol number)
   * - 30:16
     - power of the best cell, bits 31 to 17
   * - 15:0
     - stamp

.. list-table:: TRACK (type 2), a tracking block's result
   :header-rows: 1

   * - bits
     - field
   * - 57:55
     - bin index of the hit, 0 on a miss
   * - 54
     - hit
   * - 53
     - lock lost (this miss ended the lock)
   * - 52:29
     - position: q on a hit, the expected position e before the update on a miss
   * - 28:25
     - deviation k - N/2 on a hit (signed), 0 on a miss
   * - 24:22
     - miss count after the update
   * - 21:16
     - power of the best cell, bits 31 to 26, 0 on a miss
   * - 15:0
     - stamp

.. list-table:: FI (type 3), a decoded format indicator
   :header-rows: 1

   * - bits
     - field
   * - 57:52
     - FI value: sign bit, then the 5-bit row
   * - 51:28
     - position q of the SOSF that the field follows
   * - 27:16
     - magnitude \|H\| shifted right by 9, saturated at 4,095
   * - 15:0
     - stamp

.. list-table:: LOSS (type 4), jobs lost before they could start
   :header-rows: 1

   * - bits
     - field
   * - 57
     - job kind: 0 tracking block, 1 FI job
   * - 56:49
     - jobs lost since the last loss report of this carrier and kind, saturated at 255
   * - 15:0
     - stamp (cycle of issue)

Registers
---------

Registers are 32 bits wide at word addresses. Writes honour ``s_axil_wstrb``. Bits not listed read as 0 and ignore
writes. Configuration registers (domain AXI) are reset by the AXI reset; status registers (domain core) are reset by the
core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - AXI
     - 0x5346_01NN
     - 31:16 0x5346, 15:8 version 1, 7:0 ``NUM_LANES``
   * - 0x004
     - ENABLE
     - RW
     - AXI
     - 0
     - 7:0 carrier enables
   * - 0x008
     - DETECT
     - RW
     - AXI
     - 0x0000_0380
     - 7:0 THRESHOLD (4.4 unsigned), 10:8 MISS_LIMIT
   * - 0x00C
     - STATUS
     - RO
     - AXI
     - 0x0000_0001 while the core is in reset
     - 0 ``core_reset``: the core domain is in reset
   * - 0x010
     - SKIPPED
     - RO
     - core
     - 0
     - 31:0 offsets skipped by acquisition jumps, wrapping
   * - 0x014
     - BLOCKS
     - RO
     - core
     - 0
     - 31:0 blocks started, wrapping
   * - 0x018
     - LOCKED
     - RO
     - core
     - 0
     - 7:0 carriers in LOCKED
   * - 0x100 + 16c
     - SOSF_INDEX(c)
     - RW
     - AXI
     - 0
     - 7:0 Walsh-Hadamard row of carrier c
   * - 0x104 + 16c
     - SF_LENGTH(c)
     - RW
     - AXI
     - 612,540
     - 23:0 superframe length of carrier c in symbols
   * - 0x108 + 16c
     - TRACK(c)
     - RO
     - core
     - 0
     - 0 locked, 3:1 miss count, 31:8 expected position e
   * - 0x10C + 16c
     - NOISE(c)
     - RO
     - core
     - 0
     - 31:0 noise estimate of carrier c

c runs from 0 to 7. Any other address, and a write to a read-only register, ends with SLVERR and changes nothing.

AXI4-Lite timing
----------------

The slave serves one transaction at a time. It is idle when no handshake and no response is pending.

.. list-table::
   :header-rows: 1

   * - cycle (``axi_clk``)
     - write
     - read
   * - k
     - ``awvalid`` and ``wvalid`` are high at the end of the cycle, and the slave is idle
     - ``arvalid`` is high at the end of the cycle, the slave is idle and no write is offered
   * - k+1
     - ``awready`` and ``wready`` high; at the end of the cycle the register takes the data
     - ``arready`` high; at the end of the cycle ``rdata`` and ``rresp`` are loaded
   * - k+2 on
     - ``bvalid`` high with ``bresp`` until ``bready``
     - ``rvalid`` high with ``rdata`` until ``rready``

A write is offered when ``awvalid`` and ``wvalid`` are both high, so either one alone does not hold back a read. A write
and a read offered together are served write first. The readies never depend combinationally on the valids.
``bresp`` and ``rresp`` are OKAY (0) or SLVERR (2).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - an SRAM write and a read of the same SRAM in one cycle
     - the write is done; the read is issued again in the next cycle and the lanes see one cycle without a word
   * - an AXI write to a configuration register, and core logic that reads it
     - the register changes at the ``axi_clk`` edge that ends cycle k+1, and the core's copy one ``clk`` cycle later; a
       core cycle that starts at or after the ``clk`` edge that follows that edge sees the new value, an earlier one the
       old value. A block uses the SOSF index, threshold and noise estimate that
       stand in its start cycle, and its decision uses the SF_LENGTH and MISS_LIMIT that stand in its decision cycle
   * - an AXI read of a status register, and a core update of it at the same edge
     - the read returns the value before the update
   * - an AXI access to a core-domain register while the core is in reset
     - SLVERR, with ``rdata`` 0; a write changes nothing. The state of the core is taken in the second ``clk`` cycle of
       AXI cycle k+1, which ends at the edge that loads ``rdata``, for this outcome and for the ``core_reset`` bit of
       STATUS alike
   * - a block report and an FI or loss report generated in one cycle
     - the block report is presented first; the other waits
   * - a job start and a loss report in one cycle
     - the job takes the credit; the loss report waits
   * - a new FI job of a carrier whose own FI job is pending and not started
     - the new job replaces the pending one, which counts as lost; the pending FI jobs of other carriers are kept
   * - a symbol in the core's first cycle out of reset
     - accepted (``sym_ready`` is high)
   * - an AXI request in the first AXI cycle out of reset
     - seen at the end of that cycle and served as in cycle k above
   * - disabling a carrier while its job runs
     - the job completes; its result is discarded at its decision cycle (``stamp + 39`` for a block, ``stamp + 159``,
       the cycle in which its report is generated, for an FI job) and its credit returns, also when the carrier is
       enabled again before that cycle
