Sectors at the ports
--------------------

The block works on a sector while the effective gate (``fmt_read_gate`` high and ``fmt_servo_gate`` low) is high.
A sample belongs to the sector when it is captured two edges after an edge that captured the effective gate high.
Before the first sector after a clk reset, a configuration must have landed, at the edge that first captures the effective gate high or earlier.
A gate that was high through the clk reset, or already high when the configuration landed, is ignored until it falls and rises again.

Each sector starts with acquisition (``acq_len`` cycles), then searches for the mark for ``search_len`` cycles.
When the mark is found, ``dec_sync_found`` rises in the cycle after the detection and stays high until the end of the sector.
The bits after the mark leave on ``dec_valid``, ``dec_bit`` and ``dec_rel`` at one bit per cycle, at a fixed latency of 401 cycles from the sample at the port to its bit at the port (at the middle window offset), and ``dec_sector_start`` pulses with the first of them.
The last bit is the one of the last sample of the sector.
While ``dec_valid`` is low, ``dec_bit`` and ``dec_rel`` are 0.

The codes on ``afe_gain0``, ``afe_gain1``, ``afe_offset0`` and ``afe_offset1`` change only during a live sector.
They hold while the gate is low, during the servo gate and during a replay.

Replay
~~~~~~

A replay plays the captured samples of the last live sector through the front ends while the gate is low.
It is started by the COMMAND register, or by a sync miss when ``miss_replay_en`` is set.
A sector whose mark was missed keeps its first 2,048 cycles at most, from the gate's rise, and its replay runs acquisition and search again.
A sector that ran past 2,048 cycles after its rise keeps its last 2,044 + k cycles, where k (1 to 4) is the number of samples in the newest word of the capture, and its replay plays them in time order from the oldest, in tracking, with every bit valid and ``dec_sector_start`` on the first.
A rise of the effective gate aborts a replay at once, and the new sector starts normally.
The bits of the replay that were already on their way still leave the block.

An APB write to a COEF register never meets an LMS update, because the configuration lands only while the effective gate is low and no replay runs or waits, and the LMS adapts only inside a sector or a replay.
Each start of a sector or of an unwrapped replay reloads the programmed coefficients, and COEF_NOW shows the coefficients in use.

The full rules, with the cycle of each change and the table of the gates against a replay, are in the specification's section on sector control.

Sector spacing
~~~~~~~~~~~~~~

The flags that travel with the bits to the output pass through a queue of eight changes.
They are exact when the first data bits of sector k and sector k + 2 are at least 389 cycles apart.
A replay aborted by a rising gate after it found its mark uses one sector of that allowance, so chained aborts or back-to-back sectors shorter than about 190 cycles can break it.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, each taken through a three-flop synchronizer in its own domain.
A reset acts at the fourth edge of its own clock that samples the pin low, and the domain runs again from the fourth edge that samples it high.
Each pin must stay low for at least two cycles of its own clock.
The first flop has no asynchronous clear, so a pulse of one period has a single edge inside it, and when that edge falls in the setup or hold window of either transition the whole reset can be lost.

.. list-table::
   :header-rows: 1

   * - event
     - clk domain
     - pclk domain and APB
   * - ``rst_n`` alone
     - every register takes its reset value at the fourth ``clk`` edge that samples ``rst_n`` low, so the codes return to 32, any sector or replay stops and ``dec_valid`` falls. The configuration is lost and "configuration needed" rises.
     - the APB registers keep their values. Accesses to clk-side registers end with PSLVERR until the configuration has been sent again and has landed. Configuration registers stay accessible.
   * - ``presetn`` alone
     - the block keeps working on its configuration. "Configuration needed" rises through the synchronized pclk reset and the defaults are sent, landing only when the gate is low, no replay runs and the last sector has drained.
     - the APB registers return to their defaults. ``apb_pready`` stays low while the pclk domain is in reset, so no access completes.

The APB logic runs from the fourth ``pclk`` edge that samples ``presetn`` high, and an access whose setup phase is sampled before that edge falls in the pclk reset.
Such accesses behave as the register section gives.
