Sunflower-CRX specification
===========================

Sunflower-CRX is the receiver DSP of a dual-polarization coherent QPSK modem.
It takes 4.4 GBd samples from four 6-bit converters at 8.8 GS/s, equalizes
polarization and channel with a constant-modulus (CMA) adaptive 2x2 butterfly
filter, recovers the carrier on both tributaries and sends soft symbols to the
FEC decoder.
One core clock of 1.1 GHz carries eight samples per converter and four symbols
per polarization in every cycle.

The block has two levels.
``crx_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``).
Lane k produces symbol k of every cycle for both polarizations.
``crx_top`` holds the sample distribution, the tap update, the carrier
recovery, the symbol capture buffer, the tap store and the AHB-Lite register
interface.
Ports and registers are given in the interface specification
(``doc/interface.rst``).
This document gives the function, the number formats, the pipeline, the clocks
and resets, and the floorplan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - TAPS
     - 5 (planned), 3 to 7 allowed
     - complex taps per arm of the butterfly
   * - CENTER
     - (TAPS-1)/2, rounded down
     - tap that holds 1.0 after reset in arms xx and yy

TAPS is one constant of the RTL (``crx_params.vh``).
It is set once from the first synthesis and never overridden per instance.

Number formats
--------------

All values are two's complement integers.
Where a value is scaled, the scale is given as the weight of its LSB.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - LSB weight
     - note
   * - converter sample
     - 6
     - 1 sample unit
     - -32 and +31 are full scale
   * - tap (lanes, broadcast)
     - 10
     - 2^-8
     - range [-2, 2)
   * - tap accumulator (top)
     - 20
     - 2^-18
     - tap = accumulator bits 19:10
   * - filter sum
     - 21 (TAPS=5)
     - 2^-8 sample
     - exact, never overflows
   * - equalized symbol y
     - 8 per part
     - 1/2 sample
     - saturated
   * - CMA radius R
     - 16, unsigned
     - (1/2 sample)^2
     - register CMA_RADIUS
   * - CMA error e
     - 12 per part
     - see below
     - saturated
   * - lane gradient g
     - 16 per part
     - see below
     - exact after rounding
   * - soft symbol
     - 6 per part
     - 1 sample unit
     - saturated
   * - phase, phase accumulator
     - 16, unsigned
     - 2 pi / 65536
     - wraps
   * - frequency integrator
     - 24
     - 2 pi / 2^24 per symbol
     - saturated, frequency word = bits 23:8

Two operators are used below.
``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic shift, so it rounds
half up, and ``rnd(v, 0) = v``.
``satN(v)`` clamps v to the range of an N-bit signed number.
``sgn(v)`` is +1 for v >= 0 and -1 otherwise.

Data flow
---------

Sample order and windows
~~~~~~~~~~~~~~~~~~~~~~~~

``rx_data`` holds converter c (0 XI, 1 XQ, 2 YI, 3 YQ) sample s (0 oldest) at
bits ``6*(8c+s)+5 : 6*(8c+s)``.
For each converter the distribution keeps the previous cycle's eight samples,
so that a sequence of sixteen samples q[0..15] is available, q[0..7] from the
previous cycle and q[8..15] from the current one.
The input register loads ``rx_data`` in every cycle, whatever ``rx_valid``,
and the previous cycle is the one before in the selected stream (live or
replayed), whether or not it was valid.
The window of lane k holds, for each converter, the TAPS samples

    w[i] = q[2k + 10 - TAPS + i],   i = 0 .. TAPS-1

so that w[TAPS-1] is sample 2k+1 of the current cycle, the newer of the two
samples of symbol k.
Complex window samples are ``wx[i] = XI + j XQ`` and ``wy[i] = YI + j YQ``.
A window carries these flags:

* ``valid``: the current cycle's samples are valid (``rx_valid``, or a
  replayed word).
* ``live``: the samples come from the converters, not from replay.
* ``splice``: the current cycle does not follow the previous one on the link
  (see Splices below).
* ``arm``: the 2-bit arm index (0 xx, 1 xy, 2 yx, 3 yy).

A window is usable for adaptation when it is valid and not a splice.

Butterfly filter
~~~~~~~~~~~~~~~~

With the taps h_xx, h_xy, h_yx, h_yy (complex, 10 bits per part) each lane
forms

    sx = sum over i of h_xx[i] * wx[i] + h_xy[i] * wy[i]

    sy = sum over i of h_yx[i] * wx[i] + h_yy[i] * wy[i]

as exact complex sums, and the equalized symbols

    yx = sat8(rnd(Re sx, 7)) + j sat8(rnd(Im sx, 7)), and yy alike from sy.

Each output part is the sum of 4*TAPS real products of a 10-bit tap and a
6-bit sample.
The products that feed one output part are reduced in one compressor tree from
their partial products, with one carry-propagate adder at the end, as in
"Optimized MAC Unit using Binary Carry Select Adder and Counter-Based Modular
Wallace Tree Multiplier" (Section III).
The tree is cut by a register in carry-save form after its first levels.

CMA error
~~~~~~~~~

For each output y (yx and yy):

    d = R - (Re y)^2 - (Im y)^2                                (17 bits)

    e = sat12(rnd(Re y * d, 10)) + j sat12(rnd(Im y * d, 10))

Gradient
~~~~~~~~

Each lane computes the gradient of one arm per cycle, the arm named by the
window's index.
Arms xx and xy use the error ex, arms yx and yy use ey.
Arms xx and yx use the window wx, arms xy and yy use wy.
With e the arm's error and w the arm's window, for i = 0 .. TAPS-1:

    gr[i] = rnd(Re e * Re w[i] + Im e * Im w[i], 3)

    gi[i] = rnd(Im e * Re w[i] - Re e * Im w[i], 3)

which is e times the conjugate of w[i], in 16 bits per part.
The error and the window are those of the same window (the window is taken
from a delay line four registers after the lane input register).
The gradient is zero when the window is not usable.

Tap update
~~~~~~~~~~

The top adds the four lanes' gradients of one cycle, which all carry the same
arm index a, and, when adaptation is enabled (CTRL.ADAPT), updates the
accumulators of that arm:

    G[i] = g_lane0[i] + g_lane1[i] + g_lane2[i] + g_lane3[i]   (18 bits)

    acc_a[i] = sat20(acc_a[i] + rnd(16 G[i], MU))              (per part)

MU is the step size (register STEP, 0 to 15), so the largest step is 16 G
and the reset value 4 gives G.
The new taps of arm a, ``acc_a[i] >> 10``, are broadcast to all lanes with
the index a, and each lane loads them into its arm-a tap registers.
The accumulators saturate.
After a core reset every accumulator is 0 except the real part of tap CENTER
in arms xx and yy, which is 2^18 (a tap of 1.0); the lanes' tap registers
reset to the same taps.

An update is made in every cycle in which the returned gradients are marked
valid, adaptation is enabled and no tap store save or load is running.
A returned gradient is valid when its window was valid; its value is zero
when the window was a splice.
Returned gradients are dropped from the command to the last word of a save
or load, each end free within 2 cycles, so a save writes one snapshot of the
accumulators and no update lands between a load's first and last word.

Carrier recovery
~~~~~~~~~~~~~~~~

Each polarization p has its own rotator, decisions, phase detector,
proportional path and phase accumulator.
One integral path, fed by both detectors, holds the frequency estimate.
For symbol k of polarization p, with the coefficients C, S of that symbol:

    zr = Re y * C + Im y * S,    zi = Im y * C - Re y * S

    soft symbol: I = sat6(rnd(zr, 9)), Q = sat6(rnd(zi, 9))

The phase detector uses the soft symbol:

    pe = Q * sgn(I) - I * sgn(Q)    when the symbol is used, else 0

A symbol is used when its window was valid, live and not a splice, and the
carrier loop is enabled (CTRL.CARRIER).
The same enable is where revision B adds its amplitude threshold.
With D_p the sum of pe over the four symbols of polarization p in one cycle:

    P_p   = sat16(rnd(D_p * 2^KP, 4))
    J     = (D_x + D_y) * 2^KI
    integ = sat24(integ + J)
    f     = integ[23:8]
    theta_p = theta_p + 4 f + P_p                  (mod 2^16)
    phi_p,k = theta_p + k f                        (mod 2^16), k = 0..3

KP and KI are 4-bit register fields (CARRIER_GAIN).
The coefficients are read from tables indexed by the top eight bits of phi:

    C(n) = round(256 cos(2 pi n / 256)),  S(n) = round(256 sin(2 pi n / 256))

rounded half away from zero, so that C and S lie in -256 .. 256.
The frequency word ``lo_freq`` is f.
After a core reset integ, theta, P and D are 0 and every coefficient pair is
(256, 0).

Symbols that are not used give pe = 0, so during replay and while
``rx_valid`` is low the integrator and ``lo_freq`` hold, and each phase
accumulator advances by 4 f per cycle.

The carrier loop is closed once the equalizer has converged, with KP 6 to 8
and KI 2.
With the taps converged, the loop pulls in every offset of up to 100
``lo_freq`` units (about 0.0015 cycles per symbol) at KP 6, 110 at KP 7 and
80 at KP 8.
Beyond that, lock depends on the carrier phase and the noise, a false lock
lies about 430 units from the offset, and only a core reset clears the
integrator.
At each of these offsets all 400 trials of the reference model locked
(run 034), with random QPSK symbols of 22.6 LSB, 1 LSB of noise, a random
starting phase, taps at their reset values and 15,000 cycles.
At 5 LSB of noise all 20 trials at each of 60, 80 and 100 units locked at
every KP (run 032).

Sample capture and replay
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps 512 words of its own samples, words 0 to 255 in ``u_smem0``
and 256 to 511 in ``u_smem1``.
Word bits 47:0 hold converter c, lane sample j (sample 2k+j of the cycle) at
bits ``12c+6j+5 : 12c+6j``; bit 48 is the splice mark; bits 63:49 are 0.

A capture (ACQ.CAPTURE) writes the next 512 cycles in which ``rx_valid`` is
high, in order, into words 0 to 511.
A word is marked as a splice when the cycle before it was not valid, except
word 0, which is always marked.
While a capture runs, the core keeps processing the live samples.

A replay (ACQ.REPLAY, with ACQ.PASSES passes, 1 to 255) is accepted only when
a complete capture is held and no capture or replay runs.
It reads words 0 to 511 in order, PASSES times, one word a cycle with no
gap inside or between passes, and the distribution takes the replayed words
in place of the live samples.
The older half of the window of replay word 0 of the first pass is the last
live cycle, and that of the first live window after the replay is the last
replayed word.
Replay word w of each pass forms the window that carries arm index
(w mod 4).
Windows built from replayed words are valid and not live.
Replay word 0 of every pass is a splice, and so is every word that carries
the splice mark.
The first live window after a replay is a splice.
During replay ``sym_valid`` is low, symbol capture pauses, and the carrier loop
holds as described above.
A new capture while a replay runs, or a replay while a capture runs, is
ignored.

Splices
~~~~~~~

A window is a splice when its current cycle is valid and one of these holds:

* live, and the previous cycle was not valid (the first window after a gap in
  ``rx_valid``);
* live, and the previous cycle was a replayed word (return to live);
* replayed, and the word is word 0 of a pass or carries the splice mark.

Symbol capture
~~~~~~~~~~~~~~

Writing SYMCAP.ARM starts a capture of the next 256 cycles in which
``sym_valid`` is high into words 0 to 255 of ``u_capture_mem``, with
``sym_data`` in bits 95:0 and 0 in bits 127:96.
STATUS.SYMCAP_DONE is set when word 255 has been written.
A core reset ends a capture at once: the symbol shown on ``sym_data`` in
the cycle at whose end the core reset takes effect is not written.

Tap store
~~~~~~~~~

``u_tap_store`` holds four tap sets.
Tap i of arm a of set s is at word ``32s + 8a + i``, with each part
sign-extended to 32 bits, the real part in bits 31:0 and the imaginary part
in bits 63:32.
A save (TAPSTORE.SAVE) writes the 4*TAPS accumulators of every arm to set
TAPSTORE.SET, arm 0 tap 0 first, one word a cycle.
A load (TAPSTORE.LOAD) reads them back in the same order into the
accumulators, taking bits 19:0 of each half, and broadcasts each arm to the
lanes as soon as its last tap is loaded.
Words 8a + i with i >= TAPS are never written by a save.
A core reset ends a save or load at once: words written before it hold the
new values, and the word of the cycle at whose end the reset takes effect is
not written.

Pipeline
--------

Every signal that crosses a lane edge is registered on both sides, so a
crossing costs one cycle and has a full period for wire.
Clock edges are numbered from the lane input register (cycle 0), at which a
window enters the lane.

.. list-table:: Tap-update loop
   :header-rows: 1

   * - cycle
     - stage
     - level
   * - 0
     - lane input register (window, flags, index)
     - lane
   * - 1
     - partial products and first compressor levels, carry-save register
     - lane
   * - 2
     - final compression and adder, y register
     - lane
   * - 3
     - squares of y
     - lane
   * - 4
     - CMA error e register; window delay line stage 4
     - lane
   * - 5
     - e times conjugate window sample, one arm, in carry-save form
     - lane
   * - 6
     - final add and rounding, gradient output register
     - lane
   * - 7
     - gradient input register
     - top
   * - 8
     - four-lane sum and step size
     - top
   * - 9
     - tap accumulator update and broadcast register
     - top
   * - 10
     - tap input register
     - lane
   * - 11
     - tap registers of the arm, used by the window entering in this cycle
     - lane

The loop is 11 cycles against the bound of 16.
In register terms, with the window loaded into the lane input register at
edge m0: y at m0+2, the squares at m0+3, e at m0+4, the gradient products at m0+5
(in carry-save form) and the gradient on ``grad_`` at m0+6, the top's gradient input register at m0+7, G at m0+8,
the accumulators and the broadcast register at m0+9 from G[m0+8], the lane's
tap input register at m0+10 and its tap registers at m0+11.
The filter at edge m+1 uses the tap registers held after edge m.
A window whose gradient updates arm a therefore changes the taps used by the
window that enters the lane 11 edges after it.
The five spare cycles are kept in reserve for stages that placed timing shows
cannot close.
The first stage of the window delay line holds the whole window, so that
revision C forms its full-scale flag there without loading the filter's
input nets.

.. list-table:: Carrier loop
   :header-rows: 1

   * - cycle
     - stage
     - level
   * - 0
     - rotator input register (equalized symbols and flags)
     - top
   * - 1
     - rotator products
     - top
   * - 2
     - rotator sums, soft symbol register (drives ``sym_data``)
     - top
   * - 3
     - decision, phase error and use enable per symbol, registered per symbol
     - top
   * - 4
     - four-symbol sums in carry-save form
     - top
   * - 5
     - proportional register, frequency integrator
     - top
   * - 6
     - phase accumulators, per-symbol phases, ``lo_freq`` register
     - top
   * - 7
     - cosine and sine tables
     - top
   * - 8
     - rotator coefficient register, applied to the symbols entering in this
       cycle
     - top

The loop is 8 cycles against the bound of 9.
It was 7 cycles up to run 013, with the phase errors summed in the cycle
that forms them.
That stage missed setup by 57.6 ps at SS on the routed top, almost all of it
logic, so one of the two spare cycles now registers the phase error of each
symbol ahead of the sum.
In register terms, with x[m] the value of register x after edge m and the
rotator input register loaded at edge m0:

* products at m0+1 use the coefficients C, S held after edge m0;
* soft symbols at m0+2, phase errors pe at m0+3;
* the sums D_p at m0+4 from the pe held after m0+3;
* P and integ at m0+5 from the D_p held after m0+4;
* theta[m0+6] = theta[m0+5] + 4 f + P[m0+5], where f = integ[m0+5][23:8],
  and phi_k[m0+6] = theta[m0+6] + k f, and lo_freq[m0+6] = f;
* table outputs at m0+7 from phi[m0+6], coefficients at m0+8 from the tables.

Cycle 3 keeps at least 100 ps of setup slack at SS for the revision B
threshold.

Port latencies
~~~~~~~~~~~~~~

The edge at which ``rx_data`` is sampled is edge n.
Its samples pass the input register (n), the window register of the
distribution (n+1), the lane input register (n+2), the filter (n+3, n+4), the
lane's equalized-symbol output register (n+5), the rotator input register
(n+6), the rotator (n+7) and the soft symbol register (n+8).
So ``sym_data`` and ``sym_valid`` show the symbols of the samples of edge n
after edge n+8.

Both loops are seen at the ports.
A change of the samples at edge n changes the symbols of edges n and n+1
directly, because the windows of the lower lanes reach into the previous
cycle.
Through the tap update it first changes the symbols of edge n+11, and through
the carrier loop those of edge n+8, each appearing 8 edges later on
``sym_data``.
The testbench measures both distances at the ports.

The window built from the samples of edge n carries arm index (n mod 4),
where edge 1 is the first rising edge of ``clk`` at which ``rst_n`` is high.
``rx_valid`` is ignored up to edge 4 and taken from edge 5 on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - clk
     - clk
     - 909 ps (1.1 GHz)
     - 10 ns
   * - hclk
     - hclk
     - 2.5 ns (400 MHz), asynchronous to clk
     - 10 ns

The symbol rate is four times the core clock.
In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz from the tester.
Setup is timed at SS (0.63 V, 100 C), hold at SS and FF.
Uncertainty is 3% of the period for setup (27.3 ps at 909 ps) and 8 ps for
hold, with 5% on-chip variation on cells and nets, and 10% on the SRAMs,
whose Liberty is typical only, so their figures are estimates.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``crx_clock_gate``, with the test
enable on ``scan_en`` and the functional enable ORed with the domain's reset,
so that the synchronous reset reaches every gated flop.
They gate the lane tap registers per arm, the top tap accumulators per arm,
the register file, the capture paths and the tap store path.

Clock trees
~~~~~~~~~~~

- The lane builds its own tree from its clock pin, with levels balanced so
  that the branches behind the four tap clock gates meet the free branches.
  Its flops lie within about 30 ps of each other at every corner.
- The SRAM clock pins are taken off the clock net before the tree is built
  and hung on the nearest register leaf afterwards, so that an SRAM is
  clocked with the flops around it and not on a separate macro tree.
- The top's registers lie in the strips around the lane row, where one
  H-tree over the whole core gives unequal branches. The top's clk sinks are
  therefore split into five regions (the north and south strips, each split
  at the middle of the lane row, and the east strip), each with a root buffer
  at the centre of its sinks and a tree of its own below it and below each
  clock gate.
- A trunk of BUFx24 buffers is placed from the clock pin in the south strip:
  a hub at the pin, a riser to the middle of the north strip over the lanes
  on M7, and a branch to the east strip. The lanes hang on the hub through a
  lane root and a buffer for each pair. The SRAM clock pins are handled as
  in the lane.
- After the tree is built, delay buffers ahead of the region roots, the gate
  branches and the lane pairs bring every branch to the latest one, with each
  lane pin counted with the insertion delay of the lane's SS view, so the
  lane flops and the top flops are clocked together
  (``flow/cts_top.tcl``).
- On the routed top, the clock wire stage (``flow/clock_wires.tcl``) takes
  every leaf with a register clock pin at or over the 60 ps slew limit at
  TT. The loads within 30 um of the leaf's driver stay on it. The others,
  from all such leaves that hang on one net, are grouped by distance, and
  each group goes to a BUFx12 at its centre fed from that net (the leaf
  driver's input), so that its flops keep the number of buffers ahead of
  them; the driver of that net is sized up to a BUFx24, and a copy further
  than 140 um from it would be fed through repeaters. The register file's
  gated clock is the case: its flops lie beside the units that read them,
  from the middle of the north strip to the carrier in the east strip, and
  the tree builder hung them on leaves with up to 125 um of wire from one
  buffer (run 022). Leaves within the limit are left as they are, so the
  rest of the tree keeps its balance. A copy adds its own delay and its feed
  wire's to its flops, so the stage is judged by the setup of the paths they
  launch (run 023).
- The hclk tree is small and is left as built.

Resets
------

The clk domain has the reset ``rst_n``, the hclk domain ``hresetn``.

``rst_n`` asserts asynchronously into ``crx_reset_sync`` (two flops with an
asynchronous clear, bypassed by ``test_mode``).
Its output passes two further clk flops before any logic or clock gate uses
it, so that the core reset both asserts and releases on a clock edge.
This core reset is the synchronous reset of every other clk flop.
The lanes get it through one more register at the top and one at the lane
edge.
While the core is in reset, ``rx_valid`` is ignored, ``sym_valid`` is low and
``lo_freq`` is 0.

``hresetn`` is released by the fabric in step with ``hclk``, so the hclk
domain uses it directly as its synchronous reset, and a transfer may start in
the first cycle after it rises.

Flip-flops that hold control or loop state have a synchronous reset.
Pure data registers whose contents are qualified by a valid flag have none.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset alone (``rst_n`` low, ``hresetn`` high):

* the data path, loops, registers and sequencers return to their reset state;
  the SRAM contents are kept, but STATUS.CAPTURE_DONE is cleared;
* the AHB port stays live; a transfer outstanding when the core reset reaches
  the hclk side (through its two-flop synchronizer), and every transfer that
  starts while the hclk side sees the core in reset, ends with an ERROR
  response. A transfer that completed OKAY before that point was carried out,
  and a write completed so is then cleared by the reset like every register;
* the hclk side sets its request toggle to 0, and the clk side follows the
  synchronized request while it is in reset, so no transfer is replayed or
  lost silently on release.

AHB reset alone (``hresetn`` low, ``rst_n`` high):

* only the AHB port is reset; the data path keeps running and ``rx_valid`` is
  still accepted;
* ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY during the reset;
* a transfer outstanding at the assertion is abandoned. Its request toggle and
  held address and data are not reset, so a request already sent completes in
  the core (a write takes effect, a read result is discarded), and one not yet
  sent is dropped;
* a transfer that starts in the first cycle after ``hresetn`` rises waits
  until the previous request, if any, has been acknowledged, and is then
  carried out normally.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 cycles of ``clk`` and at least 6
cycles of ``hclk`` (15 ns at 400 MHz).
The clk side needs 2 synchronizer edges, 2 pipeline edges, 2 lane reset
edges and 1 edge of reset inside every flop, 7 edges in all.
The handshake is cleared only when a request sent in the first hclk cycle
of the core reset has gone and come back, all while the hclk side still
sees the core reset.
From the core reset's assertion, the hclk side takes up to 3 hclk periods
to see it through its 2-flop synchronizer and clear the request toggle, the
clk side up to 3 clk periods to see the cleared toggle and set its
acknowledge to it, and the first stage of the hclk synchronizer up to 1
hclk period to take that acknowledge.
The core reset must still be taken one hclk edge later, since state CHECK
reads it through the reset synchronizer two edges after that.
That is 5 hclk + 3 clk periods, and the core reset lasts at least one clk
period longer than ``rst_n`` is low, so ``rst_n`` needs 5 hclk + 2 clk
periods (14.3 ns at the rated clocks).
Six hclk cycles cover that whenever ``hclk`` is at most half of ``clk``,
and 16 clk cycles whenever it is faster.

``hresetn`` must stay low for at least 2 cycles of ``hclk``.
Only hclk flops use it.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The AHB slave runs on hclk and reaches the register file, the tap store and
the capture buffer on clk through a request and acknowledge toggle handshake
with two-flop synchronizers (``crx_sync``) and held address and data.

1. The hclk side takes the address phase, then the write data, waits until
   the acknowledge equals the request (the previous transfer is done), holds
   address, data and direction in registers and toggles the request.
2. The clk side sees the synchronized request differ from its last request,
   performs the access, holds the read data and sets its acknowledge to the
   request.
3. The hclk side sees the synchronized acknowledge equal the request, waits
   one more hclk cycle, and completes OKAY only if the synchronized core
   reset is still inactive then; otherwise it answers ERROR.

The held address and data are stable from the request toggle until the
acknowledge returns, so they are sampled without synchronizers.
The core reset reaches the hclk side through a two-flop synchronizer.

Modes and scan
--------------

The modes are ``func`` and ``shift``.
Scan replaces every flip-flop except the synchronizers with a scan flop.
Chains never mix clocks.
Each lane has 4 chains; the top has 3 on clk and 1 on hclk, 20 chains in all
at the top ports.
Scan ports are declared in the RTL at both levels, with the scan outputs
driven low until the chains are stitched.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - wrapper
     - use
   * - u_lane0..3/u_smem0, u_smem1
     - fakeram_256x64
     - crx_sram_256x64
     - 512 words of the lane's samples
   * - u_tap_store
     - fakeram7_128x64
     - crx_sram_128x64
     - four converged tap sets
   * - u_capture_mem
     - fakeram_256x128
     - crx_sram_256x128
     - 256 cycles of soft symbols

All are single port, with the read data registered in the macro (one cycle).
``fakeram7_128x64`` ships only an empty Verilog stub, so the project writes
its simulation model.
The shipped models of the other two OR a written word into the old one; the
project's models write it.

Port arbitration
~~~~~~~~~~~~~~~~

* Tap store: a save or load owns the port while it runs.
  An AHB access to the tap store that reaches the clk side during a save or
  load waits until it ends and then completes, so a read returns the saved
  words.
* Capture buffer: an AHB read while a symbol capture is armed ends with an
  ERROR response and does not disturb the capture.
* Sample SRAMs: capture writes and replay reads never overlap (a command that
  would overlap is ignored). They are not reachable from AHB.
* Registers against the loops: a write takes effect between two clk cycles,
  and each window or symbol uses either the old or the new value; which one
  is not defined.

Floorplan
---------

The lanes sit in a row between the sample strip (south) and the tap-update
strip (north), so that each lane's window enters its south edge and its
symbols, gradients and taps use its north edge, and no top signal crosses a
lane.
The carrier recovery, the capture buffer and the tap store sit in a strip at
the east edge, where the soft symbols and the frequency word leave.

::

             north: hclk, hresetn, ahb_*
    +--------------------------------------------------+--------+
    | N strip: tap update (centre), AHB and registers  |        |
    |          (east), symbol buses to the east        | E      |
    +-----------+-----------+-----------+-----------+  | strip: |
  w |  lane 0   |  lane 1   |  lane 2   |  lane 3   |  | carrier| east:
  e |           |           |           |           |  | capture| sym_*
  s |  SRAMs at the south end, pins facing inward   |  | SRAM,  | lo_freq
  t |           |           |           |           |  | tap    |
    +-----------+-----------+-----------+-----------+  | store  |
    | S strip: rx registers (west end), distribution bus, windows|
    +--------------------------------------------------+--------+
             south: clk, rst_n, scan_*, test_mode

Cells by unit
~~~~~~~~~~~~~

The units were first estimated at TAPS = 5.
The table sets them beside the synthesized netlists of the signed-off levels
at TAPS = 3, split by unit as the runs record describes.
Placed, the lane holds 25,552 cells and the top 42,442 of its own, so the
whole design holds 144,650 cells (without taps, fillers, decaps and SRAMs)
against the customer's estimate of about 115,000.
TAPS = 4 would raise this to about 176,000.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - estimate, TAPS = 5
     - synthesized, TAPS = 3
   * - ``crx_lane_filter``
     - lane
     - 13,000
     - 11,089
   * - ``crx_lane_cma``
     - lane
     - 2,000
     - 5,038
   * - ``crx_lane_gradient``
     - lane
     - 4,500
     - 4,769
   * - ``crx_lane_taps``
     - lane
     - 2,000
     - 386
   * - ``crx_lane_capture``
     - lane
     - 1,000
     - 271
   * - boundary registers
     - lane
     - 2,500
     - 157
   * - lane
     -
     - 25,000
     - 21,710
   * - ``crx_distribution``
     - top
     - 2,500
     - 1,456
   * - ``crx_tap_update``
     - top
     - 3,500
     - 8,912
   * - ``crx_carrier``, rotators
     - top
     - 5,000 with the rest of the carrier
     - 11,093
   * - ``crx_carrier``, rest
     - top
     -
     - 9,269
   * - ``crx_capture``
     - top
     - 500
     - 386
   * - ``crx_ahb``, ``crx_regs``
     - top
     - 2,000
     - 1,196
   * - reset and port buffers
     - top
     -
     - 13
   * - top, own cells
     -
     - 14,000 (the units above sum to 13,500)
     - 32,325

Sizes
~~~~~

The lane is sized from its placed cell area at 48% utilization, with its two
256x64 SRAMs (16.72 x 42.0 um each, 1,404 um2 together).
The first estimate, 3,600 um2 of cells after scan, clock tree and repair,
gives (3,600 + 1,404) / 0.48 = 10,400 um2, a lane of 70 x 149 um.
The channels between lanes are 5 um (at most 10 um).
The S strip carries 192 live sample bits east and 4 x 50 replay bits west
(``rpl_valid``, ``rpl_mark`` and 48 data bits) and is 18 um tall.
At TAPS = 5 the N strip carries 4 x 163 gradient bits and 4 x 35
equalized-symbol bits inward, and 103 tap bits (``tap_valid``, ``tap_arm``
and 100 data bits) and 16 bits of ``cfg_radius`` outward, and is 28 um tall.
At TAPS = 3 the gradient and tap buses shrink to 4 x 99 and 63 bits.
The E strip holds the 16.72 x 84.0 um capture SRAM and the
16.72 x 21.6 um tap store and is 30 um wide.
The die is then about 4 x 70 + 3 x 5 + 30 + 5 = 330 um wide and
149 + 18 + 28 + 4 = 199 um tall, 1.66:1, against the target of about 1.6:1.
The sizes are set again from the first synthesis, and the runs record gives
the figures in use.

Routing layers are M1 to M6 in the lanes and M1 to M7 at the top.
The top routes over lanes only on M7, which runs north-south, so east-west
top wiring stays in the strips.

Power
~~~~~

Lanes carry M1 and M2 rails with M5 and M6 straps, and their supply pins are
the M6 straps.
The top adds M7 straps over everything and connects to the lane pins.
The static drop budget of 3% per rail is shared as 1.0% inside a lane and
2.0% at the top, since the two drops add.
Macro power is 3 mW per 256x64, 5 mW per 256x128 and 2 mW per 128x64.

Vt plan
~~~~~~~

Flip-flops and clock buffers are LVT.
Logic is mapped to RVT and LVT, and SLVT is allowed where placed timing
needs it, at most 25% of the cells at each level.

Build time
~~~~~~~~~~

``make signoff`` must end in one sitting of six hours on a machine of 15
cores and 47 GB.
The longest chain is the lane of revision A, the top of revision A, ECO 1,
the top of revision C, the sign-offs of ``crx_top_B`` and ``crx_top_C``
(side by side) and the own checks of revisions B and C.
Everything else runs beside that chain under ``nice``.
Release 1.0 took about nine hours, because the top routed four times (the
route, then the clock wire, trim and repair stages, each with a detailed
route of the whole die) and ECO 1 twice.
Each incremental detailed route of the top costs about 35 minutes at 8
threads however small the change, since its first two iterations sweep the
whole die.

The chain in seconds: run 027 at 8 routing threads, run 028 (the first
run of the 1.0.1 flow, in two sittings of one folder and beside other
runs), and the chain as the flow stands now, taking run 028's figures for
what it has not changed:

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 28

   * - part of the chain
     - run 027
     - run 028
     - now
     - change
   * - lane, synthesis to GDS and views
     - 4,195
     - 3,454
     - 3,600
     - one routed repair in place of trim, 12 routing threads; views with
       check tables, three corners side by side (148 s in run 029)
   * - top, synthesis to clock tree
     - 1,081
     - 1,197
     - 1,200
     - clock cells held during mirroring, no thread added
   * - top, global and detailed route
     - 5,362
     - 4,169
     - 4,200
     - 12 routing threads
   * - top, routed repair to GDS
     - 7,971
     - 5,297
     - 5,300
     - clock wires, trim and repair in one stage; run 028 needed a second
       round (about 2,300 s); the top's views beside the chain
   * - ECO 1 to GDS
     - 6,281
     - 4,950
     - 4,950
     - ECO 1's routed repair still routes (run 028: -4.1 ps on its changed
       endpoints); its views beside the chain
   * - top of revision C, GDS
     - 156
     - 
     - 30
     - its views beside the chain
   * - sign-off of ``crx_top_B`` and ``crx_top_C``
     - about 3,400
     - 
     - 4,500
     - side by side; run 028's ``crx_top`` took 4,500 s beside ECO 1, DRC
       most of it
   * - own checks of revisions B and C
     - about 2,900
     - 
     - 1,500
     - B and C side by side, four flat sessions each, RTL checks at the
       start
   * - chain
     - about 31,300
     - 
     - about 25,300
     -

The chain is about seven hours, not six. It reaches six only if the top's
routed repair ends in its first round and ECO 1's repair finds nothing to
route (about 21,000 s), and even then the spread between runs (the top took
13,040 s in run 026 and 14,414 s in run 027) leaves no room. Run 028's
second round came from a split clock leaf whose routed wire its old
extraction did not hold; the first round now times the split's nets on an
RC tree of their pins (run 030), not yet through a release run. ECO 1's
estimate was 18.8 ps optimistic against its route (run 028); it now times
its changed nets on an RC tree too (run 030), not yet through a release
run. The six-hour sitting is open.

Run 031 measured the chain from empty folders, in two parts: the lane
alone in 2,364 s, then ``make signoff`` in 15,720 s, about 5.0 hours in
all. Its top took 7,998 s from synthesis to GDS (route 1,658 s, a repair
stage of two rounds and a check in 2,299 s), ECO 1 2,644 s with a repair
that routed 5 nets, and the sign-offs of B and C, side by side after that
of ``crx_top``, about 2,500 s each; the command ended about 800 s after them,
with the own checks of B and C. The top's repair needed its second round there
for setup, not for a clock leaf.

Revisions
---------

Revision A is the base design described above.
Revision B is A with ECO 1, and revision C is B with ECO 2.
Both ECOs change the function only where stated here, keep every port,
latency and loop length of revision A, and are carried by patches to the
revision A RTL.

Revision B: phase-detector threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At low SNR a symbol near the origin gives a decision that is close to random,
and its phase error can push the loop into a cycle slip.
Revision B therefore uses a symbol in the phase detector only when both parts
of its soft symbol are large enough::

    pe = Q * sgn(I) - I * sgn(Q)    when the symbol is used and |I| >= T and |Q| >= T, else 0

T is the 6-bit unsigned field of register PD_THRESHOLD (0 to 63).
The rules for the test are:

* I and Q are the soft symbol of carrier cycle 2, the same rounded and
  saturated value that the decision reads and that ``sym_data`` shows.
* The magnitude is exact, so ``|-32|`` is 32 (``6'b100000`` read as unsigned) and
  the magnitudes run from 0 to 32.
  The test compares two unsigned 6-bit values.
* The comparison is ``>=``, so T = 0 masks nothing.
  PD_THRESHOLD resets to 0, so revision B after a core reset behaves exactly
  as revision A until the register is written.
* T = 32 keeps only symbols with I = Q = -32, and T from 33 to 63 masks every
  symbol, which holds the loop as CTRL.CARRIER = 0 does.
* Each of the eight symbols of a cycle is tested on its own.
  The test is ANDed with the existing use condition (valid, live, not a
  splice, CTRL.CARRIER), and a masked symbol gives pe = 0 exactly like an
  unused one.

The mask is formed in carrier cycle 3 from the soft-symbol register that the
decision reads, and gates the phase error of that same symbol in that cycle.
It adds no register stage, so the carrier loop keeps its length and every
port latency is unchanged.
The soft symbols, ``sym_valid``, the symbol capture and the tap-update loop
do not depend on T.

A write of PD_THRESHOLD takes effect between two clk cycles, and all eight
symbols of one cycle are tested against the same value.
Every symbol that appears on ``sym_data`` after the write has completed on
AHB (OKAY) is tested against the new value, until the next write of
PD_THRESHOLD or the next core reset, and every symbol that appeared before
the write transfer started is tested against the old one.

ECO 1 adds the six flops of PD_THRESHOLD to the register file and sixteen
magnitude comparisons (two per symbol) to the carrier recovery.
The six flops take clk with a load enable (a write of PD_THRESHOLD), not the
register file's gated clock: the comparisons sit in the carrier, in the east
strip, while the gated leaves lie in the north strip, and on run 022 flops
spliced beside the carrier on those leaves failed setup by 186 ps and hold
by 68 ps. On clk each flop joins a leaf beside it.
The comparisons use U = 64 - T in seven bits. The six flops hold U modulo
64, which is 0 for T = 0, so their reset value is still T = 0; a write
stores the negated field and a read negates it back. U[6] is the NOR of the
six flops, which are all zero only for T = 0. The subtraction thus stays out
of the loop stage: on a placed estimate of ECO 1 on the routed top of run
022, before the new nets were routed, the paths from the flops to the phase
error had 11 ps of setup slack at SS with it and 118 ps without it.
For a part with sign s and low five bits m, m xor s is the folded magnitude,
and c is the carry out of (m xor s) + s + U[4:0].
The part passes when U[6] or (U[5] and c), so T = 0 (U = 64) passes every
symbol and T from 33 to 63 (U below 32) passes none.
Synthesized alone, the comparisons take 229 ASAP7 cells when mapped for area
and 334 with the flow's delay-driven mapping, and the register adds its six
flops and about ten gates of decode.
The 400-cell limit counts the cells that the ECO adds and the placed cells
that it moves, so the ECO maps the new logic alone and legalizes only the new
cells; a fresh synthesis of the whole top would move several hundred
unrelated cells.

Revision C: full-scale error blanking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A converter sample at full scale has been clipped, and the CMA error of a
window that contains one points the taps the wrong way.
Revision C takes the CMA error of such a window as zero:

    ex = ey = 0    when any sample of the window is -32 or +31

The window is the one whose error it is, that is the window that entered the
lane's filter four edges before the error register (cycle 4) and that the
gradient pairs with that error.
The rules are:

* All 4 * TAPS samples of the lane's window are inspected: w[0] to w[TAPS-1]
  of each of XI, XQ, YI and YQ, which are q[2k + 10 - TAPS] to q[2k + 9] of
  the sample sequence of lane k.
  The older samples of the lower lanes, taken from the previous cycle of the
  selected stream, count like the others.
* Live and replayed windows are inspected alike.
  For the first window after a gap in ``rx_valid``, for replay word 0 of a
  pass and for the first live window after a replay, the older samples are
  inspected as well, but these windows are splices whose gradient is zero
  anyway, so only windows that are usable see a difference.
* Both errors are zeroed, so the gradient of the window is zero in every part
  (gr[i] = gi[i] = 0 for i = 0 to TAPS-1), whatever its arm.
* ``grad_valid`` and ``grad_arm`` are as in revision A, and the zero
  gradient still counts as a valid one in the tap update.
  When all four lanes blank the same cycle, G is 0 and the accumulators keep
  their values, because rnd(0, MU) is 0.
* Each lane judges its own window, so in one cycle the lanes without a
  full-scale sample still return their gradients, and G is the sum of those.
* The filter, the equalized symbols, the carrier loop and ``sym_data`` do not
  change.

There is no register for ECO 2, and it is always active in revision C.

The first stage of the window delay line holds the whole window, so the flag
is formed from that stage and adds no load to the window nets that feed the
filter.
It is carried with the window's usable flag, which already clears the Booth
selects of the gradient at stage 4 for windows that are not usable, so the
error to gradient stage (cycle 5) gets no extra logic and keeps its slack.
The gradient leaves the lane on the same edge as in revision A, and the
tap-update loop stays at 11 cycles.
ECO 2 therefore adds no flop.
The full-scale detection of the 4 * TAPS samples (TAPS = 3) takes 69 ASAP7
cells mapped for area and 136 with the flow's mapping.

Note that in revision C a stimulus at full scale no longer moves the taps, so
a test of the tap-update loop must disturb the samples with values inside
-31 to +30.
