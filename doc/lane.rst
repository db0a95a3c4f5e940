Lane partition
==============

The lane ``hcmp_lane`` counts and drains the histograms of ``PIXELS`` pixels. It is hardened once and placed eight times (``u_lane0`` to ``u_lane7``). Its instances are identical, so everything that differs between lanes comes in on ports that the top ties (``ctl_lane``).

Ports
-----

All signals but the clocks, the reset and the scan controls are synchronous to the lane's multiplexed TDC clock, which is the same clock as the top's (`Clocks`_). Every control and status signal is driven from a flop on its own side, so each crossing between the levels is one flop-to-flop path.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``pix_valid[PIXELS-1:0]``, ``pix_bin[8*PIXELS-1:0]``
     - in
     - north
     - events of the lane's pixels, captured by the port flops (P0)
   * - ``pix_gate[PIXELS-1:0]``
     - out
     - north
     - gates, driven by the gate port flops
   * - ``clk_tdc_a``, ``clk_tdc_b``, ``scan_clk``
     - in
     - mid-south
     - source clocks of the lane's multiplexer
   * - ``tdc_rst_n``
     - in
     - south
     - raw TDC reset, synchronized inside the lane
   * - ``scan_mode``, ``scan_en``
     - in
     - south
     - test mode (selects ``scan_clk``) and shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - the lane's four chains (``scan_out`` is 0 in RTL)
   * - ``ctl_lane[2:0]``
     - in
     - south
     - lane index, tied at the top
   * - ``ctl_sel_b``
     - in
     - south
     - clock select, 1 for ``clk_tdc_b``; synchronized inside the multiplexer
   * - ``ctl_window``
     - in
     - south
     - exposure window; the lane's gates and window follow it with a fixed latency
   * - ``ctl_drain``
     - in
     - south
     - one-cycle pulse that starts the drain. The link's 256 words follow a fill of at most 24 cycles, and the fill and the drain's 280 cycles count from the cycle in which ``ctl_drain`` is high. A drain with no window since the last drain or reset sends empty histograms with *E* = 0.
   * - ``ctl_seed[31:0]``, ``ctl_depth[2:0]``, ``ctl_pass``
     - in
     - south
     - line settings, stable from before the window opens until the drain ends
   * - ``st_clk_a``, ``st_clk_b``
     - out
     - south
     - the multiplexer's enables, flops on ``clk_tdc_a`` and ``clk_tdc_b``, both low while it switches. The new source's flag rises one edge of that clock before the multiplexer passes it, within eight cycles of the slower clock after ``ctl_sel_b`` changes.
   * - ``st_ready``
     - out
     - south
     - banks cleared since the last reset. It rises 70 cycles after ``tdc_rst_n`` is released, 68 in scan mode, where the reset skips its synchronizer.
   * - ``st_idle``
     - out
     - south
     - registered, high in the cycle after one in which the lane held no event in P0 to P4 or a queue and no rescan was pending or running
   * - ``st_drain_done``
     - out
     - south
     - one-cycle pulse, high in the cycle after the last link word
   * - ``st_sat``
     - out
     - south
     - a counter held at its ceiling in this line. 0 after a reset and cleared at edge *G*. An increment in P3 in cycle *n* that finds its counter at *S* shows from cycle *n* + 2.
   * - ``st_drops[15:0]``
     - out
     - south
     - events dropped in this line, held at 0xFFFF. 0 after a reset and cleared at edge *G*. A drop in P1 in cycle *n* shows from cycle *n* + 2. The top adds the eight lanes' counts once per line, during the drain.
   * - ``dl_valid``, ``dl_addr[7:0]``, ``dl_data[63:0]``, ``dl_exp[4:0]``
     - out
     - south
     - drain link: one plane word, its staging address {pixel, plane, quarter}, and the output exponent of that pixel

Clocks
------

The lane's multiplexer (``lane_clock``) passes ``clk_tdc_a`` or ``clk_tdc_b`` as ``ctl_sel_b`` asks, and ``scan_clk`` while ``scan_mode`` is high. Every flop and bank of the lane runs on its output. The top's multiplexer does the same for the top's TDC logic, and the trees are balanced so that the nine outputs arrive together. In long range a TDC reset first returns the multiplexer to ``clk_tdc_a``, and the lane's outputs take their reset values at the first edge that it passes, at most five cycles of ``clk_tdc_a`` after the assertion.

Window latency
--------------

``ctl_window`` is registered once at the lane's south edge, and the gate flops at the north edge take that register, so the lane's gates fall at the second edge after ``ctl_window`` rises and rise at the second edge after it falls. Every lane has the same latency, so all ``NPIX`` gates fall at the same edge *G*.

``st_idle`` covers every counted event only from the third edge after ``ctl_window`` falls, so the sequencer must not take it earlier.
