rdch interface
==============

This note gives what is seen at the ports and registers of rdch, fully enough to verify from.
Formats and the function of each unit are in the specification.

Ports
-----

Every input and output has its own register next to its port.
Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - function
   * - ``clk``
     - in
     - 1
     -
     - north centre
     -
     - main clock, 1.0 GHz, frequency-locked to the data rate
   * - ``rst_n``
     - in
     - 1
     - async
     - north centre
     -
     - clk-domain reset, active low, at least two ``clk`` cycles
   * - ``pclk``
     - in
     - 1
     -
     - north centre
     -
     - register clock, 250 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - north centre
     -
     - pclk-domain reset, active low, at least two ``pclk`` cycles
   * - ``afe_sample0``, ``afe_sample1``
     - in
     - 7 each
     - clk
     - west
     - 400 ps
     - samples of reader 0 and 1, two's complement
   * - ``afe_gain0``, ``afe_gain1``
     - out
     - 6 each
     - clk
     - west
     - 550 ps
     - gain codes, 32 nominal, higher is more gain
   * - ``afe_offset0``, ``afe_offset1``
     - out
     - 6 each
     - clk
     - west
     - 550 ps
     - offset codes, 32 nominal, each step adds half an LSB
   * - ``fmt_read_gate``
     - in
     - 1
     - clk
     - north
     - 450 ps
     - read gate from the formatter
   * - ``fmt_servo_gate``
     - in
     - 1
     - clk
     - north
     - 450 ps
     - servo gate from the formatter
   * - ``dec_valid``
     - out
     - 1
     - clk
     - east
     - 500 ps
     - ``dec_bit`` and ``dec_rel`` carry a data bit of a sector
   * - ``dec_bit``
     - out
     - 1
     - clk
     - east
     - 500 ps
     - hard decision, 0 while ``dec_valid`` is low
   * - ``dec_rel``
     - out
     - 6
     - clk
     - east
     - 500 ps
     - reliability, sign-magnitude: bit 5 equals ``dec_bit``, bits 4 to 0 the magnitude; 0 while ``dec_valid`` is low
   * - ``dec_sync_found``
     - out
     - 1
     - clk
     - east
     - 500 ps
     - high from the detection of the mark to the end of the gate
   * - ``dec_sector_start``
     - out
     - 1
     - clk
     - east
     - 500 ps
     - one-cycle pulse with the first data bit
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - north
     - 1.8 ns
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - north
     - 1.8 ns
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     - 1.8 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     - 1.8 ns
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - north
     - 1.8 ns
     - end of access, error
   * - ``scan_en``
     - in
     - 1
     - clk (clk and pclk in shift)
     - south
     - 400 ps
     - scan shift enable and clock-gate test enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - clk (0 to 12), pclk (13 to 15)
     - south
     - 400 ps
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk (0 to 12), pclk (13 to 15)
     - south
     - 500 ps
     - chain outputs, driven after stitching (low in RTL)

Chains 0 to 12 hold the clk flops and chains 13 to 15 the pclk flops, so in both modes each chain's ports belong to the clock of its chain. Every chain inverts (the scan flops have only QN), so a chain of odd length returns its data inverted.
In functional operation ``scan_en`` must be held low. The functional constraints give it the 400 ps budget against clk and hold it at 0 by case analysis.
Shift runs at 100 MHz with ``scan_en`` high, and the tester moves ``scan_en`` between shift and capture on the shift clock. It drives ``scan_en`` and the scan inputs and samples the scan outputs 4 ns from the mean clock arrival, ``scan_en`` against ``clk``, and ``scan_en`` must settle at the ``pclk`` flops within one shift period.

The two readers must reach the block aligned to the same bit within 0.3 sample, because each reader's timing loop works inside its own window and the equalizer adds both partial sums with their main taps at the same index.
The window's three samples must also hold the drift over a sector (0.8 sample at 20 ppm over 40,000 cycles) and the distance at which acquisition settles from the centre.
Both ends of this range are tested: in run ``align`` reader 1 is 0.3 T ahead of reader 0 in one sector and 0.3 T behind in the other, and in both each timing loop settles on its own reader and the data decode within the bound of the workload.
Larger offsets are not tested in the testbench.

.. include:: interface_sector.rst

.. include:: interface_registers.rst
