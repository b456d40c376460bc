Register file and clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers live in the pclk domain, in ``rdch_apb_regs``.
The block itself reads a shadow copy in the clk domain, kept by ``rdch_cdc``, which also takes the snapshots that answer APB reads of clk-side registers and turns COMMAND writes into one-cycle pulses.
The two modules exchange held words and two request and acknowledge pairs of levels, one for configuration transfers and one for clk-side accesses.
Single bits cross through ``rdch_sync_2ff``.
A word never passes through a synchronizer, and it is sampled on the far side only while its handshake keeps it stable.

The register map, the access latencies seen at the port and the outcome of every collision are given in the register section of the interface specification.
This section gives the logic behind them, down to every register, so that the model in ``model/registers.py`` can be checked against it.

Crossing signals
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - driven in
     - crosses as
   * - ``cfg_req``
     - 1
     - pclk
     - level, two-flop synchronizer into clk
   * - ``cfg_held``, ``coef_held``
     - 260, 20 x ``EQ_TAPS``
     - pclk
     - held words, stable from the rise of ``cfg_req`` until pclk sees ``cfg_ack``
   * - ``cfg_ack``
     - 1
     - clk
     - level, two-flop synchronizer into pclk
   * - ``cfg_needed``
     - 1
     - clk
     - level, two-flop synchronizer into pclk (reset value 1)
   * - ``acc_req``
     - 1
     - pclk
     - level, two-flop synchronizer into clk
   * - ``acc_write``, ``acc_addr``, ``acc_wdata``
     - 1, 6, 2
     - pclk
     - held words, loaded before or with the rise of ``acc_req``
   * - ``acc_ack``
     - 1
     - clk
     - level, two-flop synchronizer into pclk
   * - ``acc_rdata``
     - 32
     - clk
     - held word, loaded with the rise of ``acc_ack``
   * - ``prst``
     - 1
     - pclk
     - two-flop synchronizer into clk, without a reset of its own

Ports
^^^^^

``rdch_apb_regs`` runs on ``pclk`` and ``rdch_cdc`` on ``clk``.
Both take ``scan_en`` as the test enable of their clock gates and the parameter ``EQ_TAPS`` (at most 16, because the map has 16 coefficient words per reader).

.. list-table:: rdch_apb_regs
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``pclk``, ``prst``, ``scan_en``
     - in
     - 1 each
     - clock, synchronous reset of the pclk domain, test enable
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB requester outputs
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB completer outputs
   * - ``cfg_req``, ``cfg_held``, ``coef_held``
     - out
     - 1, ``cfg_t``, [1:0][EQ_TAPS-1:0][9:0]
     - configuration transfer
   * - ``cfg_ack``, ``cfg_needed``
     - in
     - 1 each
     - from ``rdch_cdc``
   * - ``acc_req``, ``acc_write``, ``acc_addr``, ``acc_wdata``
     - out
     - 1, 1, 6, 2
     - clk-side access
   * - ``acc_ack``, ``acc_rdata``
     - in
     - 1, 32
     - from ``rdch_cdc``

.. list-table:: rdch_cdc
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1 each
     - clock, synchronous reset of the clk domain, test enable
   * - ``prst``
     - in
     - 1
     - synchronous reset of the pclk domain, as it leaves its reset synchronizer
   * - ``cfg_ok``
     - in
     - 1
     - a transfer may land in this cycle (gate low, no replay running or pending, last bit of the previous sector gone)
   * - ``status``
     - in
     - ``status_t``
     - status of the block, whose ``configured`` field is ignored and replaced by the output of the same name
   * - ``coef_now``
     - in
     - [1:0][EQ_TAPS-1:0][9:0]
     - coefficients in use by the equalizer
   * - ``cfg``, ``cfg_coef``
     - out
     - ``cfg_t``, [1:0][EQ_TAPS-1:0][9:0]
     - configuration shadows read by the block
   * - ``configured``
     - out
     - 1
     - a transfer has landed since the last clk reset
   * - ``replay_cmd``, ``clear_sticky``
     - out
     - 1 each
     - one-cycle command pulses
   * - ``cfg_req``, ``cfg_held``, ``coef_held``, ``acc_req``, ``acc_write``, ``acc_addr``, ``acc_wdata``
     - in
     -
     - from ``rdch_apb_regs``
   * - ``cfg_ack``, ``cfg_needed``, ``acc_ack``, ``acc_rdata``
     - out
     -
     - to ``rdch_apb_regs``

APB port
^^^^^^^^

Every APB input is registered at the port (``psel_q``, ``penable_q``, ``pwrite_q``, ``paddr_q``, ``pwdata_q``) and every output comes from its own register.
The logic therefore sees an access one edge after the requester drives it and answers one edge later, so the fastest access has one wait state.

An access is taken from its setup phase.
When the setup phase fell inside a pclk reset, the access is taken from its access phase instead, because the requester may leave reset earlier than this block.
After a response, the access phase of the finished access is still in the port registers for two edges, and the flag ``answered`` keeps it from being taken again.
``answered`` is cleared by the first captured cycle that is not an access phase, which is at the latest the setup phase of the next access.

``apb_prdata`` and ``apb_pslverr`` are zero except in the cycle in which ``apb_pready`` is high.
A write, and any access that ends with an error, returns zero read data.

The decode of ``paddr_q`` sorts every access into one of four kinds.

.. list-table::
   :header-rows: 1

   * - kind
     - answer
   * - error (unmapped address, write to a read-only register, read of COMMAND, or SECTOR write with ``acq_len + search_len`` above ``WINDOW_LIMIT``)
     - at once, with ``apb_pslverr``
   * - pclk register (ID, CTRL to REL_SCALE, XFER_STATUS, COEF)
     - at once
   * - clk-side register while ``needed_seen`` is 1
     - at once, with ``apb_pslverr``
   * - any other clk-side access
     - when ``acc_ack`` comes back from ``rdch_cdc``

An access that ends with an error changes no register.
A mapped address is word aligned and has ``paddr[11:10]`` of zero.

Configuration transfer
^^^^^^^^^^^^^^^^^^^^^^

A write to a configuration register (CTRL to REL_SCALE and COEF) updates the pclk register in the edge that answers it and sets ``pending``.
When no transfer is in flight (``cfg_req`` low and the synchronized acknowledge ``cfg_ack_seen`` low) and either ``pending`` or ``needed_seen`` is set, pclk copies every configuration register into ``cfg_held`` and ``coef_held``, raises ``cfg_req`` and clears ``pending``, all in one edge.
A write in that same edge updates its register after the copy, so it leaves ``pending`` set and is carried by the next transfer.
The configuration that lands is therefore always a complete set as it stood at one pclk edge, and the last set written always follows.

``rdch_cdc`` lands a transfer at the first clk edge at which the synchronized request ``cfg_req_seen`` is high, ``cfg_ack`` is low, ``cfg_ok`` is high and neither ``rst`` nor ``prst_seen`` is asserted.
Landing loads ``cfg`` and ``cfg_coef`` from the held words, raises ``cfg_ack``, clears ``cfg_needed`` and sets ``configured``.
While ``cfg_ok`` is low the request simply waits, so a write made during a sector lands after it.
pclk drops ``cfg_req`` at the edge after it sees ``cfg_ack_seen``, clk drops ``cfg_ack`` when it sees the request low, and the next transfer can start once pclk sees the acknowledge low.

Clk-side accesses
^^^^^^^^^^^^^^^^^

A clk-side access loads ``acc_write``, ``acc_addr`` (``{paddr[8], paddr[6:2]}``) and ``acc_wdata`` (``pwdata[1:0]``) and sets ``bus_wait``.
``acc_req`` rises in the same edge if the previous acknowledge has already been seen low, otherwise at the first edge at which it has.
``rdch_cdc`` executes the request at the first clk edge at which ``acc_req_seen`` is high, ``acc_ack`` is low and neither ``rst`` nor ``prst_seen`` is asserted.
A read loads ``acc_rdata`` with the addressed word, built from ``status``, ``configured`` and ``coef_now`` as they stand at that edge.
A COMMAND write sets ``replay_cmd`` to ``acc_wdata[0]`` and ``clear_sticky`` to ``acc_wdata[1]`` for the next clk cycle.
Both raise ``acc_ack``.
At the edge after it sees ``acc_ack_seen``, pclk drops ``acc_req``, clears ``bus_wait`` and answers, with ``acc_rdata`` as the read data of a read.

Configuration needed
^^^^^^^^^^^^^^^^^^^^

``cfg_needed`` is set by ``rst`` and by ``prst_seen`` and cleared only by a landing.
Because it is a level held in clk, every clk reset is seen by pclk however short the reset was, and pclk then starts a transfer.
Its synchronized copy ``needed_seen`` resets to 1 with ``prst``, so right after a pclk reset a transfer starts and clk-side accesses are refused before clk has had time to answer.
``configured`` is cleared only by ``rst``, and the block keeps its read gate masked while it is low.

Register equations
^^^^^^^^^^^^^^^^^^

The terms below are combinational in the edge that uses them.

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - ``start``
     - ``!bus_wait && psel_q && !(penable_q && answered)``
   * - ``error``
     - decode error of ``paddr_q``, ``pwrite_q`` and ``pwdata_q`` as listed under APB port
   * - ``clk_side``
     - ``paddr_q`` in 0x200 to 0x3FF
   * - ``refuse``
     - ``start && (error || (clk_side && needed_seen))``
   * - ``clk_access``
     - ``start && !error && clk_side && !needed_seen``
   * - ``local_access``
     - ``start && !error && !clk_side``
   * - ``finish``
     - ``acc_req && acc_ack_seen``
   * - ``respond``
     - ``refuse || local_access || finish``
   * - ``cfg_write``
     - ``local_access && pwrite_q``
   * - ``cfg_start``
     - ``!cfg_req && !cfg_ack_seen && (pending || needed_seen)``
   * - ``land``
     - ``cfg_req_seen && !cfg_ack && cfg_ok && !rst && !prst_seen``
   * - ``execute``
     - ``acc_req_seen && !acc_ack && !rst && !prst_seen``

Every pclk register below is reset by ``prst``.
Each synchronizer is two flops, and its output is the second flop.

.. list-table:: pclk registers
   :header-rows: 1

   * - register
     - reset
     - next value
   * - ``psel_q`` .. ``pwdata_q``
     - 0
     - the APB inputs
   * - ``cfg_ack_seen``, ``acc_ack_seen``
     - 0
     - ``cfg_ack``, ``acc_ack`` through the synchronizer
   * - ``needed_seen``
     - 1
     - ``cfg_needed`` through the synchronizer
   * - ``answered``
     - 0
     - 1 if ``respond``, else 0 if not (``psel_q && penable_q``), else unchanged
   * - ``apb_pready``
     - 0
     - ``respond``
   * - ``apb_pslverr``
     - 0
     - ``refuse``
   * - ``apb_prdata``
     - 0
     - pclk read data if ``local_access && !pwrite_q``, ``acc_rdata`` if ``finish && !acc_write``, else 0
   * - configuration registers, COEF
     - defaults
     - the written field of ``pwdata_q`` if ``cfg_write`` selects it, else unchanged
   * - ``pending``
     - 0
     - ``cfg_write || (pending && !cfg_start)``
   * - ``cfg_req``
     - 0
     - 1 if ``cfg_start``, else 0 if ``cfg_ack_seen``, else unchanged
   * - ``cfg_held``, ``coef_held``
     - defaults
     - the configuration registers if ``cfg_start``, else unchanged
   * - ``bus_wait``
     - 0
     - 1 if ``clk_access``, else 0 if ``finish``, else unchanged
   * - ``acc_req``
     - 0
     - 0 if ``finish``, else 1 if ``!acc_req && !acc_ack_seen && (clk_access || bus_wait)``, else unchanged
   * - ``acc_write``, ``acc_addr``, ``acc_wdata``
     - 0
     - ``pwrite_q``, ``{paddr_q[8], paddr_q[6:2]}``, ``pwdata_q[1:0]`` if ``clk_access``, else unchanged

.. list-table:: clk registers
   :header-rows: 1

   * - register
     - reset
     - next value
   * - ``prst_seen``
     - none
     - ``prst`` through the synchronizer
   * - ``cfg_req_seen``, ``acc_req_seen``
     - 0 while ``prst_seen``
     - ``cfg_req``, ``acc_req`` through the synchronizer
   * - ``cfg_ack``
     - 0 while ``prst_seen``
     - 1 if ``land``, else 0 if ``!cfg_req_seen``, else unchanged
   * - ``acc_ack``
     - 0 while ``prst_seen``
     - 1 if ``execute``, else 0 if ``!acc_req_seen``, else unchanged
   * - ``acc_rdata``
     - 0 while ``prst_seen``
     - the addressed word if ``execute && !acc_write``, else unchanged
   * - ``cfg_needed``
     - 1 while ``rst || prst_seen``
     - 0 if ``land``, else unchanged
   * - ``configured``
     - 0 while ``rst``
     - 1 if ``land``, else unchanged
   * - ``cfg``, ``cfg_coef``
     - defaults while ``rst``
     - ``cfg_held``, ``coef_held`` if ``land``, else unchanged
   * - ``replay_cmd``
     - 0 while ``rst``
     - ``execute && acc_write && acc_wdata[0]``
   * - ``clear_sticky``
     - 0 while ``rst``
     - ``execute && acc_write && acc_wdata[1]``

The defaults are zero in every field except ``sync_threshold``, which is 0x7FFF.
Under a zero threshold the sync detector would find a false mark at once, while 0x7FFF is above any sum of the two correlations.

The addressed word for ``acc_addr[5]`` of 1 is ``coef_now[acc_addr[4]][acc_addr[3:0]]`` in bits 9 to 0.
For ``acc_addr[5]`` of 0 it is STATUS, CODES, PHASE or COUNTS for ``acc_addr[2:0]`` of 0 to 3, laid out as in the register map, and zero otherwise.

Resets
^^^^^^

The handshake half in clk (the request synchronizers, both acknowledges and ``acc_rdata``) is reset by the synchronized pclk reset only.
A clk reset therefore never breaks a request and acknowledge pair that pclk is still waiting on.
During ``rst`` that half keeps following the requests, and only landing and execution are held off.
A request that was already acknowledged keeps its acknowledge, and one that was not is served at the first clk edge after the reset.
The synchronizer of ``prst`` into clk has no reset, so that a pclk reset falling inside a clk reset still reaches the handshake.
Both resets must be asserted together at power-up, which is the only time at which ``prst_seen`` is unknown.

``prst`` reaches the clk logic within two clk edges, while the pclk registers first act on it at the next pclk edge.
clk therefore stops landing and executing before the held words return to their defaults.
This holds while two clk periods are shorter than one pclk period, which the nominal clocks meet with a factor of two to spare.

Timing of the handshakes
^^^^^^^^^^^^^^^^^^^^^^^^

The clk side acts at the third clk edge after the pclk edge that raises a request.
The first two edges pass the request through the synchronizer.
pclk acts at the third pclk edge after the clk edge that raises an acknowledge.
With the nominal clocks every acknowledge rises less than 4 ns after its request, so in simulation these counts do not depend on the phase between the clocks.
In silicon a synchronizer that resolves late adds one cycle of its own clock.

.. list-table::
   :header-rows: 1

   * - step, counted from the pclk edge S that captures the setup phase
     - edge
   * - configuration register written, ``pending`` set
     - pclk S+1
   * - transfer starts when none is in flight (``cfg_req`` rises)
     - pclk S+2
   * - landing, if ``cfg_ok`` and no reset
     - third clk edge after S+2
   * - ``cfg_ack_seen`` high, ``cfg_req`` falls
     - pclk S+4, S+5
   * - next transfer can start
     - pclk S+8 (transfers are 6 pclk cycles apart)
   * - clk-side access: ``acc_req`` rises
     - pclk S+1
   * - snapshot taken or command pulse issued
     - third clk edge after S+1
   * - ``acc_ack_seen`` high, ``apb_pready`` rises
     - pclk S+3, S+4

Under the model's clock phases (clk edges at whole nanoseconds and pclk edges at 4j + 0.5 ns) a landing follows its request by 2.5 ns.

Clock gating
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bank
     - clock
     - gate enable
   * - configuration registers and COEF
     - pclk
     - ``prst || cfg_write``
   * - ``cfg_held``, ``coef_held``
     - pclk
     - ``prst || cfg_start``
   * - ``acc_write``, ``acc_addr``, ``acc_wdata``
     - pclk
     - ``prst || clk_access``
   * - ``cfg``, ``cfg_coef``
     - clk
     - ``rst || land``
   * - ``acc_rdata``
     - clk
     - ``prst_seen || (execute && !acc_write)``

Timing exceptions
^^^^^^^^^^^^^^^^^

The held words (``cfg_held``, ``coef_held``, ``acc_write``, ``acc_addr``, ``acc_wdata`` into clk and ``acc_rdata`` into pclk) are sampled at least two periods of the receiving clock after they last changed.
We constrain these paths with a data-path-only maximum delay of one receiving period (1 ns into clk, 4 ns into pclk) rather than a false path, so that a long route is still caught.
The inputs of the synchronizers (``cfg_req``, ``acc_req``, ``prst`` into clk and ``cfg_ack``, ``acc_ack``, ``cfg_needed`` into pclk) get the same maximum delay.

Model
^^^^^

``model/registers.py`` holds both domains in one object.
``clk_step`` and ``pclk_step`` each model one rising edge of their clock, and ``clk_outputs`` and ``pclk_outputs`` return the registered outputs of each domain.
A synchronizer samples the other domain's registers as they stand, and ``clk_step`` takes ``prst`` as it stands among its inputs, so the caller must run the edges of both clocks in time order.
The top model and the testbenches place clk edges at whole nanoseconds and pclk edges at 4j + 0.5 ns, which never coincide.
