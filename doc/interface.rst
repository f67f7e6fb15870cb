Sunflower-CRX interface
=======================

This is what is seen at the ports and registers of ``crx_top`` and of the
hardened ``crx_lane``.
The function behind them, the number formats and the latencies are in the
specification (``doc/plan.rst``).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk
     - in
     - 1
     -
     - south
     - core clock, 1.1 GHz
   * - rst_n
     - in
     - 1
     - async
     - south
     - core reset, low active, asynchronous assertion
   * - rx_data
     - in
     - 192
     - clk
     - west
     - converter c sample s at bits 6(8c+s)+5:6(8c+s); c = 0 XI, 1 XQ, 2 YI, 3 YQ; s = 0 oldest
   * - rx_valid
     - in
     - 1
     - clk
     - west
     - rx_data holds eight valid samples per converter
   * - sym_data
     - out
     - 96
     - clk
     - east
     - polarization p, symbol k as {Q, I} at bits 48p+12k+11 : 48p+12k
   * - sym_valid
     - out
     - 1
     - clk
     - east
     - sym_data holds four live symbols per polarization
   * - lo_freq
     - out
     - 16
     - clk
     - east
     - frequency word to the LO loop, signed, 2 pi / 65536 per symbol
   * - hclk
     - in
     - 1
     -
     - north
     - AHB-Lite clock, 400 MHz, asynchronous to clk
   * - hresetn
     - in
     - 1
     - hclk
     - north
     - AHB reset, low active, released in step with hclk
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs
   * - scan_en, test_mode
     - in
     - 1
     -
     - south
     - 1 in shift mode, 0 in func
   * - scan_in, scan_out
     - in, out
     - 20
     -
     - south
     - chains 0 to 15 are lane k chains 4k to 4k+3 (clk), 16 to 18 top clk, 19 top hclk

Samples and soft symbols are 6-bit two's complement.
Timing budgets at the ports (functional mode, from the mean clock arrival at
the port registers): ``rx_*`` 365 ps input delay, ``sym_*`` 410 ps output
delay, ``lo_freq`` 500 ps output delay into 10 fF, ``ahb_*`` 1.25 ns each way.

Handshakes at the ports
~~~~~~~~~~~~~~~~~~~~~~~

There is no back-pressure on either stream.
``rx_valid`` may fall and rise in any cycle; a cycle with ``rx_valid`` low is
a gap, and the first valid window after it is a splice.
``sym_valid`` is high exactly in the cycles that show symbols of live valid
samples, 8 edges after the samples.
While the core is in reset, ``rx_valid`` is ignored, ``sym_valid`` is 0 and
``lo_freq`` is 0.

AHB-Lite slave
--------------

Only word transfers are supported.
A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are 1.
Every transfer has at least one wait state, since it is carried out on clk.
An ERROR response is two cycles long: ``ahb_hreadyout`` 0 with ``ahb_hresp``
1, then both 1.
A transfer ends with ERROR when:

* ``ahb_hsize`` is not 2 (word), or ``ahb_haddr[1:0]`` is not 0;
* the address is not mapped, or it writes the capture buffer;
* it reads the capture buffer while a symbol capture is armed;
* the core is in reset when the transfer starts, or the core reset reaches
  the hclk side (two hclk edges after it asserts) before the transfer
  completes.

Writes to read-only registers and to read-only fields are ignored.
Reserved fields read 0.
IDLE and BUSY transfers get a zero-wait OKAY.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x435258nn
     - [31:8] 0x435258, [7:0] TAPS
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] ADAPT tap updates enabled, [1] CARRIER carrier loop closed
   * - 0x0008
     - CMA_RADIUS
     - RW
     - 2048
     - [15:0] R
   * - 0x000C
     - STEP
     - RW
     - 4
     - [3:0] MU
   * - 0x0010
     - CARRIER_GAIN
     - RW
     - 0
     - [3:0] KP, [11:8] KI
   * - 0x0014
     - ACQ
     - RW
     - 0x100
     - [0] CAPTURE (write 1 to start, reads 0), [1] REPLAY (write 1 to start, reads 0), [15:8] PASSES
   * - 0x0018
     - TAPSTORE
     - RW
     - 0
     - [0] SAVE (write 1, reads 0), [1] LOAD (write 1, reads 0), [9:8] SET
   * - 0x001C
     - SYMCAP
     - RW
     - 0
     - [0] ARM (write 1, reads 0)
   * - 0x0020
     - STATUS
     - RO
     - 0
     - [0] CAPTURE_BUSY, [1] CAPTURE_DONE, [2] REPLAY_BUSY, [3] STORE_BUSY, [4] SYMCAP_BUSY, [5] SYMCAP_DONE
   * - 0x0024
     - FREQ
     - RO
     - 0
     - [15:0] the frequency word f (sign in bit 15, bits 31:16 read 0)
   * - 0x0028
     - PD_THRESHOLD
     - reserved
     - 0
     - revision A: reserved, reads 0, writes ignored. Revision B and C: see Revisions
   * - 0x1000 - 0x13FC
     - tap store
     - RW
     -
     - word w at 0x1000 + 8w: bits 31:0 at +0, bits 63:32 at +4
   * - 0x2000 - 0x2FFC
     - capture buffer
     - RO
     -
     - word w at 0x2000 + 16w + 4j holds bits 32j+31 : 32j

Register behaviour
~~~~~~~~~~~~~~~~~~

* ACQ.CAPTURE starts a sample capture of the next 512 valid cycles.
  STATUS.CAPTURE_BUSY is 1 while it runs, and CAPTURE_DONE is set at its end
  and cleared when a new capture starts or the core is reset.
  A capture written while a replay runs is ignored.
  A CAPTURE written while a capture runs restarts it at word 0.
* ACQ.REPLAY starts a replay of PASSES passes when CAPTURE_DONE is 1 and no
  capture or replay runs, and is ignored otherwise (also when PASSES is 0).
  STATUS.REPLAY_BUSY is 1 from the write until the accumulators have taken
  the gradient of the last replayed window, so a save started after it falls
  holds the result of the whole replay.
  When both CAPTURE and REPLAY are written as 1, neither starts.
* TAPSTORE.SAVE and TAPSTORE.LOAD start a save or load of set SET.
  STATUS.STORE_BUSY is 1 until the last word is written or the last arm is
  broadcast.
  A command written while one runs is ignored, and when SAVE and LOAD are both
  written as 1, neither starts.
  A command that reaches the clk side in the cycle of the running command's
  last word may be taken or ignored, and the running command completes
  either way.
* SYMCAP.ARM starts a symbol capture; SYMCAP_BUSY is 1 until word 255 is
  written, when SYMCAP_DONE is set. SYMCAP_DONE is cleared by the next ARM.
  An ARM written while a capture runs restarts it at word 0.
* A tap store write to +0 is held in a staging register and writes nothing.
  A write to +4 writes the whole word, with the staged half as bits 31:0.
  A read of either half reads the word from the store.
  A core reset clears the staging register to 0, and an AHB reset leaves it.
* A write that starts a replay, save or load uses the PASSES or SET that it
  writes.
* A STATUS bit changes within 3 clk cycles of the data path event that it
  reports, and a bit that an accepted command sets reads 1 in every read that
  follows the command's write.
* Writes to CTRL, CMA_RADIUS, STEP and CARRIER_GAIN take effect between two
  clk cycles, and each window or symbol uses either the old or the new value.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - tap store
     - AHB access during a save or load
     - the access waits (wait states) until the save or load ends, then completes; a read returns the words just saved or loaded
   * - tap store
     - SAVE or LOAD during an AHB access
     - the access reaches the store in one clk cycle and always finishes first
   * - capture buffer
     - AHB read while a symbol capture is armed
     - ERROR response; the capture is not disturbed
   * - capture buffer
     - ARM while an AHB read is in flight
     - the read, already performed on clk, returns the old word
   * - tap accumulators
     - returned gradient during a save or load
     - the gradient is dropped
   * - sample SRAMs
     - CAPTURE during a replay, REPLAY during a capture
     - the second command is ignored
   * - any register
     - AHB write against the loops and sequencers
     - order free: the change falls between two clk cycles
   * - AHB port
     - transfer outstanding when ``rst_n`` asserts
     - ERROR, unless it completes before the core reset reaches the hclk side. A transfer that ends with ERROR may or may not have been carried out
   * - AHB port
     - transfer outstanding when ``hresetn`` asserts
     - abandoned; a request already sent completes in the core, its response is discarded

Lane ports
----------

``crx_lane`` is placed four times.
Every input and output is registered at the lane edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - clk
     - in
     - 1
     - south, centre
     - core clock
   * - rst_n
     - in
     - 1
     - south
     - registered synchronous core reset, low active
   * - win_valid, win_live, win_splice
     - in
     - 1 each
     - south
     - window flags
   * - win_arm
     - in
     - 2
     - south
     - arm index of the window
   * - win_data
     - in
     - 24 TAPS
     - south
     - converter c, window sample i at bits 6(TAPS c + i) + 5 : 6(TAPS c + i)
   * - win_mem_en, win_mem_we, win_mem_mark
     - in
     - 1 each
     - south
     - sample SRAM access of this cycle: enable, write, splice mark to write
   * - win_mem_addr
     - in
     - 9
     - south
     - word address; bit 8 selects u_smem1
   * - rpl_valid, rpl_mark
     - out
     - 1 each
     - south
     - replayed word present, its splice mark
   * - rpl_data
     - out
     - 48
     - south
     - replayed word bits 47:0
   * - eq_valid, eq_live, eq_splice
     - out
     - 1 each
     - north
     - flags of the window of these symbols
   * - eq_x, eq_y
     - out
     - 16 each
     - north
     - equalized symbol {Im, Re}, 8 bits each
   * - grad_valid
     - out
     - 1
     - north
     - the window of this gradient was valid
   * - grad_arm
     - out
     - 2
     - north
     - arm index of the gradient
   * - grad_data
     - out
     - 32 TAPS
     - north
     - tap i: real part at bits 32i+15:32i, imaginary at 32i+31:32i+16
   * - tap_valid
     - in
     - 1
     - north
     - load the broadcast taps
   * - tap_arm
     - in
     - 2
     - north
     - arm index of the broadcast
   * - tap_data
     - in
     - 20 TAPS
     - north
     - tap i: real part at bits 20i+9:20i, imaginary at 20i+19:20i+10
   * - cfg_radius
     - in
     - 16
     - north
     - CMA radius R, static between register writes
   * - scan_en, test_mode
     - in
     - 1 each
     - south
     - test controls
   * - scan_in, scan_out
     - in, out
     - 4 each
     - south
     - the lane's four clk chains

A lane write (``win_mem_en`` and ``win_mem_we``) stores the lane's own
samples of the window in the same cycle (window samples TAPS-2 and TAPS-1 of
each converter, which are samples 2k and 2k+1 of the current cycle) with
``win_mem_mark`` in bit 48.
A read returns the word on ``rpl_`` three edges after the request is on
``win_``: lane input register, SRAM, lane output register.

Revisions
---------

Revision B (ECO 1) makes PD_THRESHOLD a working register.
Revision C (ECO 2) keeps the register map and the ports of revision B and
changes only the values on a lane's ``grad_data`` (see the specification,
section Revisions).

.. list-table:: Register of revisions B and C
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0028
     - PD_THRESHOLD
     - RW
     - 0
     - [5:0] T, phase-detector threshold, unsigned

* A write stores bits 5:0 and ignores bits 31:6, and a read returns T in
  bits 5:0 with bits 31:6 at 0 (a write of 0xFFFFFFFF reads back as 0x3F).
* The core reset sets T to 0, and an AHB reset alone leaves it.
* A symbol is used by its phase detector only when |I| >= T and |Q| >= T,
  with |-32| = 32. T = 0 masks nothing, and T of 33 or more masks every
  symbol.
* A symbol shown on ``sym_data`` after the write has completed OKAY is tested
  against the new T until the next write or core reset, and one shown before
  the write transfer started against the old T. All eight symbols of one cycle
  see the same T.
