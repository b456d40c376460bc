Registers
---------

The register file is an APB completer on ``pclk`` with a 12-bit byte address and 32-bit words.
The configuration registers live in the pclk domain and are read back from there.
The block uses a copy in the clk domain that is updated by whole transfers of the configuration, and such a transfer lands only while the effective gate is low, no replay is running or pending, and the last bit of the previous sector has left the block.
Registers at 0x200 and above belong to the clk domain.
A read of one of them returns a snapshot taken in clk for that access, and a write to COMMAND gives one-cycle pulses in clk.

Register map
~~~~~~~~~~~~

Bits not listed read as zero and are ignored on writes.
Signed fields are two's complement.
The reset column gives the value after a pclk reset.
The clk-side registers show the state of the block and have no reset of their own here.

.. list-table::
   :header-rows: 1
   :widths: 12 16 6 10 16 10 30

   * - address
     - register
     - access
     - bits
     - field
     - reset
     - function
   * - 0x000
     - ID
     - R
     - 31:0
     -
     - 0x52444348
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - ``adapt_en``
     - 0
     - sign-sign LMS runs while tracking
   * -
     -
     -
     - 1
     - ``miss_replay_en``
     - 0
     - a sync miss starts a replay
   * - 0x008
     - SECTOR
     - RW
     - 10:0
     - ``acq_len``
     - 0
     - acquisition cycles after a start
   * -
     -
     -
     - 26:16
     - ``search_len``
     - 0
     - cycles of the sync search window after acquisition
   * - 0x00C
     - LOOPS_AGC
     - RW
     - 7:0
     - ``gain_ref``
     - 0
     - preamble target of the gain loop
   * -
     -
     -
     - 11:8
     - ``gain_shift``
     - 0
     - gain integrator step
   * -
     -
     -
     - 15:12
     - ``offset_shift``
     - 0
     - offset integrator step
   * - 0x010
     - LOOPS_TIMING
     - RW
     - 3:0
     - ``kp_acq``
     - 0
     - timing loop, proportional, acquisition
   * -
     -
     -
     - 7:4
     - ``ki_acq``
     - 0
     - timing loop, integral, acquisition
   * -
     -
     -
     - 11:8
     - ``kp_trk``
     - 0
     - timing loop, proportional, tracking
   * -
     -
     -
     - 15:12
     - ``ki_trk``
     - 0
     - timing loop, integral, tracking
   * - 0x014
     - LMS
     - RW
     - 3:0
     - ``lms_shift``
     - 0
     - LMS step
   * - 0x018
     - TARGET
     - RW
     - 7:0
     - ``g0``
     - 0
     - target tap of the newest bit, signed
   * -
     -
     -
     - 15:8
     - ``g1``
     - 0
     - target tap of the previous bit, signed
   * - 0x01C
     - PRED1_LO
     - RW
     - 5:0, 13:8, 21:16, 29:24
     - ``pred1[0..3]``
     - 0
     - predictor taps on e(n-1) of states 0 to 3, signed
   * - 0x020
     - PRED1_HI
     - RW
     - 5:0, 13:8, 21:16, 29:24
     - ``pred1[4..7]``
     - 0
     - the same for states 4 to 7
   * - 0x024
     - PRED2_LO
     - RW
     - 5:0, 13:8, 21:16, 29:24
     - ``pred2[0..3]``
     - 0
     - predictor taps on e(n-2) of states 0 to 3, signed
   * - 0x028
     - PRED2_HI
     - RW
     - 5:0, 13:8, 21:16, 29:24
     - ``pred2[4..7]``
     - 0
     - the same for states 4 to 7
   * - 0x02C
     - SYNC_TEMPLATE_LO
     - RW
     - 2i+1:2i
     - ``sync_template[i]``
     - 0
     - expected level of mark bit i, for i of 0 to 15 (01 is +1, 11 is -1, 00 and 10 are 0)
   * - 0x030
     - SYNC_TEMPLATE_HI
     - RW
     - 2i+1:2i
     - ``sync_template[16+i]``
     - 0
     - the same for mark bits 16 to 31
   * - 0x034
     - SYNC_THRESHOLD
     - RW
     - 15:0
     - ``sync_threshold``
     - 0x7FFF
     - detection threshold of the summed correlations, signed
   * - 0x038
     - REL_SCALE
     - RW
     - 7:0
     - ``rel_scale``
     - 0
     - reliability scale, 64 is 1.0
   * - 0x03C
     - XFER_STATUS
     - R
     - 0
     -
     - 0
     - a written value has not landed yet: 1 from a configuration write, and from the start of any transfer (the one that a reset starts included), until the pclk edge after pclk sees the transfer's acknowledge
   * -
     -
     -
     - 1
     -
     - 1
     - configuration needed, as seen in pclk
   * - 0x100 + 4 (16 r + k)
     - COEF r,k
     - RW
     - 9:0
     -
     - 0
     - equalizer coefficient of reader r and tap k, signed, 256 is 1.0
   * - 0x200
     - STATUS
     - R, clk
     - 0, 1
     - ``lock_lost``
     -
     - loss of lock of reader 0 and 1, sticky
   * -
     -
     -
     - 2
     - ``sync_missed``
     -
     - a search window closed without a mark, sticky
   * -
     -
     -
     - 3
     - ``sync_found``
     -
     - the last sector or replay found its mark
   * -
     -
     -
     - 4
     - ``replay_busy``
     -
     - a replay is running
   * -
     -
     -
     - 5
     - ``capture_wrapped``
     -
     - the last capture ran past 2,048 cycles
   * -
     -
     -
     - 6
     - ``configured``
     -
     - a configuration has landed since the last clk reset
   * - 0x204
     - CODES
     - R, clk
     - 5:0, 13:8
     - ``gain_code[0..1]``
     -
     - gain codes of reader 0 and 1
   * -
     -
     -
     - 21:16, 29:24
     - ``offset_code[0..1]``
     -
     - offset codes of reader 0 and 1
   * - 0x208
     - PHASE
     - R, clk
     - 4:0, 6:5
     - ``phase[0]``, ``window_offset[0]``
     -
     - interpolator phase and window offset of reader 0, so that bits 6:0 are the delay in 1/32 sample
   * -
     -
     -
     - 20:16, 22:21
     - ``phase[1]``, ``window_offset[1]``
     -
     - the same for reader 1
   * - 0x20C
     - COUNTS
     - R, clk
     - 15:0
     - ``sector_count``
     -
     - sectors whose mark was found
   * -
     -
     -
     - 31:16
     - ``miss_count``
     -
     - search windows that closed without a mark
   * - 0x210
     - COMMAND
     - W, clk
     - 0
     - replay
     -
     - start a replay
   * -
     -
     -
     - 1
     - clear sticky
     -
     - clear the sticky status bits
   * - 0x300 + 4 (16 r + k)
     - COEF_NOW r,k
     - R, clk
     - 9:0
     -
     -
     - coefficient of reader r and tap k in use, signed

Here r is 0 or 1 and k runs from 0 to ``EQ_TAPS`` - 1.
Every other address, a write to a register marked R, a read of COMMAND and a SECTOR write with ``acq_len + search_len`` above 2000 end with PSLVERR and change nothing.
The limit keeps the search window closing within 2,048 cycles of the rise of the read gate.
An address must be word aligned.
Every access that ends with PSLVERR, and every write, returns zero read data.

We chose the reset values to be zero except for ``sync_threshold``, because a zero threshold would report a false mark at the start of every search window.

Access timing
~~~~~~~~~~~~~

Every APB input and output has its own register, so an access is seen one pclk edge after it is driven.
Counted from the pclk edge S that samples the setup phase, the requester sees PREADY at the following edges.

.. list-table::
   :header-rows: 1

   * - access
     - PREADY sampled high at
     - wait states
   * - pclk register (0x000 to 0x1FC), or any access that ends with PSLVERR
     - S+2
     - 1
   * - clk-side register (0x200 and above)
     - S+5
     - 4

A clk-side read returns the state of the block at the third clk edge after pclk edge S+1, and a COMMAND pulse is high in the clk cycle after that edge.
A configuration write updates its register at edge S+1.
If no transfer is in flight, the transfer that carries it starts at S+2 and lands at the third clk edge after S+2, as soon as a transfer may land.
Two transfers start at least 6 pclk cycles apart.
Software that needs a setting in use before the next sector reads XFER_STATUS until it is zero.

Transfers and collisions
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration transfer and the clk-side access have their own request and acknowledge pairs, so they never wait for each other and their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - configuration write while a transfer is in flight
     - The write completes at once. The transfer in flight carries the held values from its start, and a second transfer with the latest values follows once the first has been acknowledged.
   * - configuration write in the pclk cycle in which a transfer starts
     - The starting transfer carries the value from before the write, and a second transfer follows.
   * - several configuration writes in a row
     - They can land as more than one transfer, one set at a time. Each transfer carries every configuration register as it stood at one pclk edge, and the last one carries the last write.
   * - configuration write during a sector
     - The write completes at once and XFER_STATUS bit 0 is set. The transfer waits in clk and lands at the first clk edge at which a transfer may land again. Writes made while it waits follow in a second transfer, about 26 ns later with the nominal clocks. A gate that rises between the two landings starts a sector on the first set.
   * - read of a configuration register before its value has landed
     - The read returns the pclk value. XFER_STATUS bit 0 shows whether it has landed.
   * - clk-side read while the status changes
     - Every field of the word comes from the same clk cycle, the one of the snapshot.
   * - COMMAND write with both bits set
     - ``replay_cmd`` and ``clear_sticky`` pulse in the same clk cycle.
   * - clk-side access while configuration is needed (XFER_STATUS bit 1)
     - The access ends at once with PSLVERR and has no effect.
   * - clk-side access together with a configuration landing
     - The order is free. A STATUS snapshot in the clk cycle of the landing shows ``configured`` from before it.

Resets
~~~~~~

Each domain has its own reset, and neither resets the other.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - during a pclk reset
     - PREADY stays low and no register is written. An access in progress is dropped without a response.
   * - pclk reset while a clk-side access is in progress
     - The access is dropped. A COMMAND write whose request clk had taken before it saw the reset has been delivered.
   * - access whose setup phase falls in the pclk reset, with PSEL still high after it
     - The access is taken from its access phase after the reset and is answered like a new one.
   * - first cycle after a pclk reset
     - Accesses to pclk registers behave normally and see the defaults. A clk-side access ends with PSLVERR, because configuration needed reads 1 from the reset until the defaults have landed.
   * - pclk reset alone
     - The registers return to their defaults, and configuration needed rises in clk. The defaults reach the block through an ordinary transfer, so during a sector the block keeps its previous configuration until the sector is over.
   * - during a clk reset
     - pclk registers can be read and written, and writes wait to be carried over. Once pclk sees configuration needed, within three pclk edges of the start of the reset, clk-side accesses end with PSLVERR.
   * - clk reset while a clk-side access is in progress
     - The access completes with OKAY. If clk had not yet taken it, it is served at the first clk edge after the reset, so a read returns the state after the reset and a COMMAND pulse follows the reset. If clk had taken it, the read returns the snapshot from before the reset, and the reset clears the effect of a command.
   * - clk reset alone, of any length from the minimum of two cycles of ``rst_n``
     - The configuration in clk returns to its defaults, ``configured`` falls and configuration needed rises and stays high until a transfer lands. The APB registers keep their values and are sent again. A transfer that was waiting lands as soon as a transfer may land. The reset leaves the gate input registers high, so that is the fourth edge at which the clk domain runs again at the earliest, and later while the effective gate stays high.
   * - first cycle after a clk reset
     - A waiting clk-side access is served at that edge.
   * - both resets at once
     - Both domains return to their reset state. They must both be asserted at power-up.
