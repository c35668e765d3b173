Rudbeckia-EQ specification
==========================

Rudbeckia-EQ is the adaptive equalizer for one polarization of a 1024-QAM
microwave backhaul modem. It takes T/2-spaced complex samples from the front
end on its west edge, filters them with a fractionally spaced feed-forward
equalizer (FFE) of ``6 * LANES`` taps and a decision-feedback equalizer (DFE)
of eight taps, and delivers one equalized symbol every six core clocks on its
east edge, for carrier recovery. At 142.857 MHz that is 23.8 Mbaud.

The block starts blind. Constant-modulus (CMA) error drives the FFE during
acquisition, radius-directed (RDE) error takes over once the eye opens, and
decision-directed (DD) error drives both sections after lock, when the DFE
engages. Lock status goes to the LDPC decoder on the north edge. An AXI4-Lite
register bank on the south edge configures and observes the block.

Every output obeys one invariant: the soft symbol is the feed-forward sum
minus the feedback sum, rounded and saturated as stated below.

The block is implemented flat in IHP SG13G2. ``LANES`` is 3 (18 FFE taps).
Ports and registers are listed in the interface specification.


Clocks and resets
-----------------

``clk`` is the core clock (7.0 ns). ``clk_reg`` is ``clk`` divided by two in
the modem's clock generator. It enters on its own pin with its rising edges
aligned to rising edges of ``clk``. The two are one synchronous pair. Paths
between them are timed by STA, and no signal between them is synchronized.
The register bank alone runs on ``clk_reg``.

Each reset enters through a two-flop synchronizer of its own clock. Every
flop of the block is reset synchronously, through its D input, so both the
assertion and the release of a reset fall on an edge of its own clock and
every change that a reset causes in the other domain is timed by STA. In test
mode the synchronizers are bypassed and the reset pins act directly on the D
inputs.

When ``rst_n`` is first sampled low at ``clk`` edge ``t``, the core's
registers take their reset values at every edge from ``t + 2`` on. When it
is first sampled high at edge ``t``, edge ``t + 2`` is the first at which
they update normally. That edge is called *edge 0* of the core, and core edge
numbers count from it. The same holds for the register bank with
``reg_rst_n`` and ``clk_reg``.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - Reset
     - Minimum length
     - Cleared
     - Kept
     - Ports while in reset
   * - ``rst_n`` alone
     - 3 ``clk`` cycles
     - input FIFO, delay line, sample counts, pipelines, DFE taps and their
       snapshot, decision history, statistics, mode controller, snapshot
       valid bit, sticky bits and event counters, the level state (``g``
       back to 256, the level watch's sum and ``L_ref`` cleared, a new
       level phase after the initial taps)
     - configuration registers, SRAM contents (the live taps are written
       again after release)
     - samples are dropped, ``symbol_valid`` is low, status outputs hold
       their reset values, tap window accesses return SLVERR, other register
       accesses complete normally
   * - ``reg_rst_n`` alone
     - 3 ``clk_reg`` cycles
     - every configuration register returns to its reset value, the AXI
       interface returns to idle and any transfer in progress is dropped
       without a response, and a tap window access already passed to the
       core is completed there without a response
     - the core keeps running and adapts under the reset values from the
       first ``clk`` edge at which they appear
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
   * - both
     - 3 ``clk_reg`` cycles
     - everything above
     -
     - as above

A reset pulse shorter than its minimum length may or may not be seen. A
transfer presented in the first cycle after a reset ends is accepted
normally.


Number formats
--------------

All quantities are two's-complement integers. A complex value has equal
widths for I and Q.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Scale
   * - sample ``x``
     - 10
     - a constellation level ``a`` arrives as ``8a`` at unit channel gain
   * - FFE tap ``w``
     - 16
     - 14 fraction bits, 16384 is 1.0
   * - DFE tap ``b``
     - 16
     - 14 fraction bits
   * - soft symbol ``y``
     - 12
     - level ``a`` is ``32a``
   * - decision ``d``
     - 5 per axis (code ``h``)
     - level ``2h + 1``, odd integers from -31 to +31
   * - error ``e``
     - 14
     - soft-symbol units
   * - power ``q``, modulus, radii
     - 16 unsigned, ``R_cma`` 17
     - ``q = (yi^2 + yq^2) >> 8``, so level ``a`` gives ``4|a|^2``

The 1024-QAM levels have ``E|a|^2 = 682`` and ``E|a|^4 = 650628``. The CMA
modulus constant is therefore ``4 * 650628 / 682 = 3816`` and the nominal
output power is ``4 * 682 = 2728``. Both are register reset values.

``>>>`` is an arithmetic shift right. ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s``
for ``s > 0`` and ``v`` for ``s = 0``. ``satN(v)`` clips ``v`` to the range of
an N-bit signed integer.


Data path
---------

Slot grid
~~~~~~~~~

The core works in symbol slots of six clocks on a free-running grid. Slot
boundaries are edges ``0, 6, 12, ...`` of the core. The slot whose boundary
is edge 0 is never active, because the live taps are written during it.

Samples arrive valid-only, with no back-pressure, at most two in any six
consecutive clocks and exactly two per slot on average. A sample presented
before edge ``c`` is captured by the input register at edge ``c`` and written
into the 4-entry input FIFO at edge ``c + 1``.

At a slot boundary ``P`` (``P >= 6``) the slot is active when the FIFO holds
two or more samples. The two oldest are then popped at edge ``P`` and enter
the delay line, and the slot produces one symbol. The active slots are
numbered ``n = 0, 1, 2, ...`` from reset, and ``P_n`` is the boundary of
slot ``n``. A sample that reaches the FIFO while it is full, after the pops
of the same edge, is dropped. The drop sets the sticky overflow bit and
increments the overflow counter.

Feed-forward section
~~~~~~~~~~~~~~~~~~~~

Samples are numbered ``x[0], x[1], ...`` in order of arrival since reset, and
``x[i] = 0`` for ``i < 0``. The front end delivers the on-time sample of each
symbol second, at an odd index, so the first sample after reset must be a
half-symbol sample. Slot ``n`` shifts in ``x[2n]`` and ``x[2n + 1]``.
Tap ``k`` (``0 <= k < 6 * LANES``) multiplies ``x[2n + 1 - k]``, so tap 0
holds the newest sample:

.. code-block:: none

   F(n) = sum over k of  w_k(n) * x[2n + 1 - k]            (complex, exact)

Lane ``l`` holds taps ``6l`` to ``6l + 5``. Local tap ``j`` of lane ``l`` is
global tap ``k = 6l + j``.

Each lane reads one tap from its tap bank on every clock, active slot or
not. Lane ``l`` issues the read of local tap ``j`` at every edge ``c`` with
``(c - 1 - l) mod 6 = j``. For slot ``n`` the read of tap ``k`` that the FFE
uses is issued at

.. code-block:: none

   R(n, k) = P_n + 1 + l + j

``w_k(n)`` is the value returned by that read (see the tap update rules).

Feedback section and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbol ``n`` is loaded into the output register at edge

.. code-block:: none

   E_n = P_n + 12 + LANES

The feedback sum uses the decisions of the eight previous symbols:

.. code-block:: none

   G(n) = 8 * sum over k = 1..8 of  b_k(n) * d(n - k)          (complex)
   y(n) = sat12( rnd(F(n) - G(n), 12) )
   h    = min(max(y >>> 6, -16), 15)                           (each axis)
   d(n) = 2h + 1

``d(m) = 0`` for ``m < 0``. ``b_k(n)`` is the value of DFE tap ``k`` held in
its register after edge ``E_n - 5``. ``G(n)`` uses the DFE taps in every
mode. ``symbol_hard_i`` and ``symbol_hard_q`` carry ``h``.

Error
~~~~~

Every symbol has an error, chosen by the mode in which the symbol was
produced (``symbol_mode``). Under force the error, its step size and the DFE
update follow the forced mode instead:

.. code-block:: none

   q       = (yi^2 + yq^2) >> 8
   R_cma   = (modulus * scale) >> 8
   R_rde   = (4 * (di^2 + dq^2) * scale) >> 8
   e_cma   = sat14( rnd(y * (R_cma - q), 12) )        BLIND
   e_rde   = sat14( rnd(y * (R_rde - q), 12) )        RDE
   e_dd    = 32 * d - y                               LOCK, TRIAL

``y * t`` multiplies each axis of ``y`` by the real ``t``. ``scale`` comes
from the modulus estimator.

Tap update
~~~~~~~~~~

An admitted error ``e(m)`` updates every FFE tap, and in LOCK and TRIAL also
every DFE tap. With ``mu`` the step-size shift of the mode:

.. code-block:: none

   w_k  <-  sat16( w_k + rnd(e(m) * conj(x[2m + 1 - k]), mu) )
   b_k  <-  sat16( b_k - rnd(e(m) * conj(d(m - k)), mu_dfe) )

The FFE update of tap ``k`` is made from the read of tap ``k`` that its lane
issues in the window of edges ``E_m + 9`` to ``E_m + 14``: port B writes the
new value three clocks after that read. As a result, **a read issued at or
after edge E_m + 15 carries the update of e(m), and a read issued earlier
does not.** Because the reads of ``y(n)`` are spread over ``LANES + 5``
clocks, a symbol can carry an update on some taps and not on others. Back to
back, ``y(m + 4)`` carries ``e(m)`` on taps with ``l + j >= LANES + 2`` only.
With one idle slot in between it carries it on every tap when ``LANES`` is
at most 4. At five lanes tap 0 would miss it.

The DFE taps take the update of ``e(m)`` at edge ``E_m + 8``, one clock
before the first FFE update read. Back to back, ``y(m + 3)`` is the first
symbol whose feedback sum carries it.

The sample ``x[2m + 1 - k]`` comes from the lane's history bank, a circular
buffer at address ``i mod 256`` for sample ``x[i]``. A lane uses zero for a
sample with ``i < 0``, which it knows from its count of samples since reset.
A history word not written since reset is therefore never used.

Modulus estimator
~~~~~~~~~~~~~~~~~

The estimator tracks output power and scales the CMA constant and the RDE
radii by the ratio of nominal to measured power. At unit gain the scale is
1.0, and a gain below or above unity raises or lowers it, which drives the
gain back to unity. Symbols are counted from 0 after reset.

.. code-block:: none

   pwr_acc <- pwr_acc + q - (pwr_acc >> 10)     26 bits, reset p_nom << 10
   P        = pwr_acc >> 10
   scale    = min(max(floor(256 * p_nom / max(P, 1)), 128), 512)

The scale is reset to 256. It is recomputed from ``P`` after each symbol
``n`` with ``n mod 64 = 63`` and applies to ``R_cma`` and ``R_rde`` of
symbols ``n + 16`` onwards. It is updated in every mode and during freeze.

Input level
~~~~~~~~~~~

The FFE taps are spaced T/2, so their response above the signal band
(0.6/T to 1/T) sees no signal and keeps whatever gain the initial taps gave
it. The scale corrects the gain in band only. The block therefore measures
the input level before it adapts, and sets the initial spike to the gain
for that level.

A level phase starts after reset and with every INIT that falls back to
BLIND (see Transitions). That INIT writes the measurement spike of 16384, so
that every phase measures at unit gain. The level counter numbers the
decisions of the phase from 0, and no error is admitted during the phase.
Symbols 0 to 7 are left out, because they can still have been computed with
the taps from before the INIT, or with an empty delay line after reset. The
``q`` of symbols 8 to 71 is summed, and after symbol 71:

.. code-block:: none

   level_acc  = sum of q over symbols 8 to 71        22 bits
   L          = level_acc >> 6                       16 bits
   r          = min(max(floor(256 * p_nom / max(L, 1)), 64), 1024)
   g          = floor(sqrt(256 * r))                 128 to 512

``p_nom`` is taken from the copy of symbol 71. The decision for symbol 79
of the phase is an INIT that loads ``g`` and writes the spike
``min(64 * g, 32767)``, which lies between 8192 and 32767. The phase then
ends. A phase that ends in any other way (force, a restore) leaves ``g`` as
it was. ``g`` is reset to 256.

With ``rde_limit`` below 2 the INIT that ends a phase is followed on the
next symbol by the INIT of rule 6, which starts a new phase (see
Transitions). With three lanes the measurement spike of the second INIT
then also reaches the spike write of the first, which writes 16384 in place
of ``min(64 * g, 32767)``. ``g`` is loaded all the same, and the second INIT
writes every live tap again, so the taps are those of the second INIT
either way.

The block watches the input level after each level phase, so that it
never stays with a gain measured on another level, such as that of a deep
fade. The on-time sample ``x[2n + 1]`` of each symbol gives
``qx(n) = (xi^2 + xq^2) >> 4``, which is the ``q`` that the measurement
spike gives for symbol ``n + 2 * LANES``. Symbols are counted from 0 after reset, and
the ``qx`` of the 256 symbols of each block, ``256b`` to ``256b + 255``, are
summed. After symbol ``256b + 255``:

.. code-block:: none

   watch_acc  = sum of qx over the block                 24 bits
   W          = watch_acc >> 8                           16 bits
   moved      = W > 2 * L_ref  or  2 * W < L_ref

``L_ref`` is the ``L`` of the last level phase that ended with the INIT of
symbol 79, loaded with ``g``, or the ``W`` of the last block that LOCK
followed (below), whichever came last. A phase that ends in any other way
leaves it as it was. The decision for symbol ``256b + 255`` sees ``moved``,
no other decision does, and it is never seen before a level phase has ended
with its INIT since reset (see Transitions, rules 6 to 8). A factor of two is
3 dB, far beyond the spread of a 64-symbol and a 256-symbol mean of the
signal, so a steady input never reports a move.

In LOCK, DD follows a change of level with the taps, and the watch follows
it too. The decision for symbol ``256b + 255`` in LOCK that declares no loss
and sees ``mse < lock_enter`` follows the block: it takes ``W`` as ``L_ref``,
and ``g`` is computed from ``W`` as a level phase computes it from ``L``, with
``p_nom`` from the copy of symbol ``256b + 255``. The decisions from symbol
``256b + 263`` on use the new ``g``. It sets the step offset below; the spike
is written only by the INIT that ends a level phase. A change of level in
LOCK of less than 3 dB from one block to the next therefore never reports
``moved`` while DD follows it, and the step size follows the input power.

The tap update is proportional to the input power, so ``g`` also sets the
FFE's step size. The step offset ``o`` below is added to ``mu_cma``,
``mu_rde`` and ``mu_dd`` of every admitted error, and the sum is clipped to
0 to 31. The table is ``2 * log2(256 / g)`` rounded.

.. list-table::
   :header-rows: 1

   * - ``g``
     - ``o``
   * - 431 to 512
     - -2
   * - 305 to 430
     - -1
   * - 216 to 304
     - 0
   * - 153 to 215
     - 1
   * - 128 to 152
     - 2

The block acquires over an input level from 6 dB below to 3 dB above
nominal. At 6 dB below, the spike reaches 32767, a gain of 2.0, which is the
end of the 16-bit tap word, so this end has no margin for a main cursor
below 1. At 3 dB above, the outer points and the echoes begin to clip the
10-bit input word (about 0.2% of sample axes on the nominal channel, against
1.1% at 4.5 dB). On the nominal channel, with the acquisition
configuration of the test cases (see the verification document, Test cases)
and ``rde_limit`` at its reset value, the block must reach LOCK within
10,000 symbols of reset at nominal and at both ends, and the MSE must be
below 16 after a further 1,000 symbols. RDE takes longest at 3 dB above
nominal, where the clipped samples add to the noise, so that end sets the
limit and the reset value of ``mu_rde``. An RDE that runs out of
``rde_limit`` returns to BLIND with its taps and enters RDE again as soon as
the dispersion allows, so ``rde_limit`` does not end an RDE that is still
converging.

On the early ray channel, a main ray and a ray of half its amplitude one
symbol earlier, CMA and RDE reduce the pre-cursor interference far more
slowly than on the nominal channel, although the span can equalize it (see
the verification document, Acquisition and lock entry), and the limits above
are not met. With the same configuration the block must give a symbol in
LOCK with the MSE below 16 within 300,000 symbols of reset on that channel
at nominal level, at both lane counts.

Statistics
~~~~~~~~~~

.. code-block:: none

   m        = min((e_dd_i^2 + e_dd_q^2) >> 4, 4095)
   mse_acc <- mse_acc + m - (mse_acc >> 6)      18 bits, reset 4095 << 6
   mse      = mse_acc >> 6                      12 bits
   v        = min(|R_cma - q|, 65535)
   disp_acc <- disp_acc + v - (disp_acc >> 6)   22 bits, reset 65535 << 6
   disp     = disp_acc >> 6                     16 bits

``e_dd`` is computed for every symbol, whatever the mode. The statistics of
symbol ``n`` include symbol ``n``. The averages run on through freeze, so
that after a long enough freeze they already describe the taps that the
block continues with. Every INIT that starts a level phase (every INIT but
the one that ends a phase, see Transitions) sets ``mse_acc`` and
``disp_acc`` back to their reset values after its own decision, so that the
statistics of the next symbol start from there. No decision of a new
acquisition then judges the taps from before the INIT: BLIND enters RDE
only once the dispersion of the new taps is below ``rde_enter``, as after
reset. The status outputs and registers of the INIT's own symbol show the
averages before they are set back.


Modes and adaptation
--------------------

.. list-table::
   :header-rows: 1

   * - Code
     - Mode
     - Error
     - DFE
   * - 0
     - BLIND
     - CMA
     - not adapted (zero after INIT)
   * - 1
     - RDE
     - RDE
     - not adapted (zero after INIT)
   * - 2
     - LOCK
     - DD
     - engaged and adapting
   * - 3
     - TRIAL
     - DD
     - engaged and adapting, on trial before LOCK: from RDE, or after a
       restore

After reset the mode is BLIND. The mode controller acts once per symbol,
after the statistics of that symbol are updated. Its decision for symbol
``n`` sets the mode of the next symbol and chooses what takes the place of
``e(n)``: the update (the error is admitted), nothing, or one of three tap
actions.

.. list-table:: Tap actions
   :header-rows: 1

   * - Action
     - FFE (port A reads at ``E_n + 9`` to ``E_n + 14``)
     - DFE (at ``E_n + 8``)
   * - SNAPSHOT
     - live tap ``k`` read, written to snapshot word ``8 + j``
     - ``b`` copied to its snapshot registers
   * - RESTORE
     - snapshot word ``8 + j`` read in place of the live word, used by the
       FFE, written to live word ``j``
     - snapshot copied to ``b``
   * - INIT
     - the initial value written to live word ``j``
     - ``b`` cleared

Each action occupies exactly the six port B writes that ``e(n)`` would have
used, in every lane and in the DFE, so it is the same whatever ``LANES`` is.
The initial taps are a spike at tap ``4 * LANES`` (tap 12, lane 2, for
three lanes) and zero elsewhere. The spike is 16384 + 0j, the measurement
spike, except for the INIT that ends a level phase, which writes
``min(64 * g, 32767) + 0j`` (see Input level). The spike leaves
``2 * LANES`` symbols of the span ahead of it, because only the FFE can
cancel a pre-cursor echo, while the DFE takes the post-cursor echoes after
lock. It sits on an even tap, which multiplies the on-time sample of each
pair.

After RESTORE or INIT in place of ``e(m)``, the error of a later symbol
``n`` is not admitted when ``P_n + 1 < E_m + 15``, because that symbol was
computed with taps from before the action.

Reset writes the initial taps as an INIT whose reads are issued at edges 1
to 6. The snapshot words are not cleared. The snapshot valid bit is cleared
by reset and set by SNAPSHOT.

Transitions
~~~~~~~~~~~

The rules below are tried in order for symbol ``n``, and the first whose
condition holds decides. The thresholds and counts are registers (see the
interface specification).

1. Freeze set: the mode, the snapshot valid bit and every counter but the
   entry counter are held, and no error is admitted. The entry counter is
   cleared. A pending forced restore is rejected. A level phase is marked
   for restart.
2. Forced restore pending (``CMD.restore`` since the previous decision):
   with force clear and the snapshot valid, RESTORE and enter TRIAL for a
   restore trial with the trial counter at zero. Otherwise the command is rejected, the sticky
   ``restore_rejected`` bit is set, and the rules below decide.
3. Force set: the mode becomes ``CTRL.force_mode``, the error of that mode is
   admitted, and the unlock, trial, RDE, entry and snapshot counters are
   cleared. A level phase ends. No action is taken. A forced TRIAL is a
   restore trial.
4. Restart: when the last decision that was not frozen was made under force
   (rule 3), or a level phase is marked for restart, the mark is cleared.
   In BLIND, INIT and start a level phase. In another mode the rules below
   decide.
5. BLIND in a level phase: the level counter counts, and nothing is
   admitted. At symbol 79 of the phase, INIT with the spike of ``g``, and the
   phase ends.
6. BLIND: when the level watch reports ``moved``, INIT and start a level
   phase. Otherwise the RDE counter counts. When ``disp < rde_enter`` the
   error is admitted and the mode becomes RDE with the RDE counter at zero.
   Otherwise, when the RDE counter reaches ``rde_limit``, INIT and start a
   level phase. Otherwise the error is admitted.
7. RDE: when the level watch reports ``moved``, INIT and enter BLIND with a
   level phase. Otherwise the RDE counter counts. The entry counter counts
   symbols with ``mse < lock_enter`` and returns to zero on any other. When
   ``mse < lock_enter`` and the entry counter has reached ``16 *
   lock_hold``, SNAPSHOT, and the mode becomes TRIAL for an entry trial with
   the trial counter at zero. Otherwise, when ``disp > rde_exit``, INIT and enter
   BLIND with a level phase. Otherwise, when the RDE counter reaches
   ``rde_limit``, the error is admitted and the mode becomes BLIND with the
   RDE counter at zero, without a tap action. Otherwise the error is
   admitted.
8. LOCK: the unlock counter counts symbols with ``mse > unlock_level`` and
   returns to zero on any other. When it reaches ``unlock_count``, or the
   level watch reports ``moved`` with ``mse >= lock_enter``, the loss counter
   counts, and with ``CTRL.restore`` set and the snapshot valid, RESTORE and
   enter TRIAL for a restore trial. Otherwise INIT and enter BLIND with a
   level phase. When lock holds, the decision for the last symbol of a watch
   block follows the level when ``mse < lock_enter`` (see Input level), and
   a pending snapshot is taken (SNAPSHOT). Otherwise the snapshot counter
   counts, and when it has reached ``snap_interval`` while ``mse <
   lock_enter`` and the unlock counter is zero, SNAPSHOT and restart it.
   Otherwise the error is admitted.
9. TRIAL: the trial counter counts. In an entry trial the unlock counter
   counts as in LOCK. When it reaches ``unlock_count``, RESTORE and enter
   RDE, so that RDE goes on from its own taps, and the loss counter does not
   count. Otherwise, when the trial counter reaches ``trial_limit``, the
   error is admitted and the mode becomes LOCK, with a snapshot pending.
   Otherwise the error is admitted. In a restore trial the entry counter
   counts as in RDE. When ``mse < lock_enter`` and the entry counter has
   reached ``16 * lock_hold``, the error is admitted and the mode becomes
   LOCK. Otherwise, when the trial counter reaches ``trial_limit``, INIT and
   enter BLIND with a level phase. Otherwise the error is admitted. No
   snapshot is taken in TRIAL, and the level watch is not judged there: an
   entry trial that does not fit the input ends on the unlock count, and a
   restore that does not fit it ends at ``trial_limit``.

A counter "reaches" its limit when it is equal to it or above it. Counters
saturate at 65535. The unlock counter is cleared whenever the mode leaves
LOCK, or leaves an entry trial for another mode than LOCK, and a pending
snapshot whenever the mode leaves LOCK. Taking a snapshot restarts the snapshot counter, the trial counter is
zero on every entry to TRIAL, and the entry counter is zero on every entry
to RDE or TRIAL and stays zero in an entry trial. A counter counts before it
is compared, so with ``lock_hold`` at 0 an entry trial starts on the first
symbol below ``lock_enter``, and with ``lock_hold`` at 4 on the 64th in a
row. The entry counter saturates at 255. ``rde_limit`` below ``16 *
lock_hold`` leaves no time to start an entry trial, and ``trial_limit``
below it no time for a restore trial to reach LOCK. The level counter (7 bits)
and ``level_acc`` are zero at the start of every level phase, the RDE
counter is zero at the start of every level phase and holds during it, and a
level phase ends whenever the mode leaves BLIND. A sample dropped by the
input FIFO does not restart a phase. The skip rule blocks only the admission
of errors, never an action.

The MSE average has a time constant of 64 symbols, and in RDE it wanders
around ``lock_enter`` for hundreds of symbols before DD can take over. The
entry counter keeps a dip of the noise from starting DD: at the reset value
of ``lock_hold`` (4) the MSE must stay below ``lock_enter`` for 64 symbols in
a row, one time constant of the average. From such taps DD either pulls the
MSE down, or, where too many decisions are wrong, raises it above
``unlock_level`` within a few hundred symbols, and the MSE at the start does
not tell which. The entry trial lets DD show it before the block reports
LOCK: a trial that fails returns to RDE with the taps that RDE had, and LOCK
is reported only after ``trial_limit`` symbols of DD without a loss, 512 at
the reset value, which every acquisition takes in addition.

While ``y`` lies inside the constellation, each axis of ``e_dd`` is at most
32, so ``m`` is at most 128 and averages about 43 when the decisions are
wrong. A loss of lock that keeps the output on the grid, such as a step in
the input level, therefore holds the MSE at about 40 to 48, and
``unlock_level`` must lie well below that. Its reset value equals
``lock_enter`` (34), so an entry trial starts with the unlock counter at
zero, and the MSE of about 7 in LOCK at the nominal noise leaves a wide
margin. After a
step of the input level inside the acquisition range, or a deep fade, in
LOCK, the loss must be declared unless DD follows the step in LOCK, and the
block must return to LOCK at the new level with the MSE below 16 a further
1,000 symbols on.

A change of level that DD follows keeps LOCK: no loss is declared while
``mse`` stays below ``lock_enter``, and the watch follows the level (see
Input level). DD follows a change at up to about 1 dB per 1,000 symbols
with the step sizes of the test cases. The FFE's response above the signal
band keeps the gain of the spike that started the acquisition, since DD
adapts it only at the rate the noise there drives it, so a rise of the
level in LOCK passes more of the noise above the band, and a fall less. On
the nominal channel, with the acquisition configuration of the test cases
and inside the acquisition range, a change of level in LOCK at up to 0.5 dB
per 1,000 symbols must keep every symbol in LOCK with no loss declared,
and 1,000 symbols after it ends the MSE must be below 16 after a fall, or a
rise of up to 3 dB, and below 24 after a rise of up to 6 dB that ends at
most 1 dB above nominal. A larger rise, or a faster change, can raise the
MSE to ``lock_enter``, and the loss is then declared and the block returns
to LOCK as after a step.

Loss of lock therefore restores the last-locked taps, or falls back to blind
acquisition with a new measurement of the input level. A loss declared
inside a fade measures the faded level, and the level watch measures again
once the fade ends, in BLIND or RDE, so the block does not reach LOCK with a
gain measured on another level. In LOCK the watch declares a loss only with
the MSE at or above ``lock_enter``, and otherwise follows the level. RDE falls back to blind with an INIT when
its dispersion grows. When lock is not reached within ``rde_limit``, RDE
returns to BLIND with its taps, so that a slowly converging channel keeps
what RDE has gained, and BLIND starts again from a new measurement when RDE
is not reached within ``rde_limit``.

Configuration and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers live in the ``clk_reg`` domain. For each symbol
the core takes one copy of them at edge ``E_n + 1``, and every use for that
symbol (errors, statistics, step sizes, thresholds, counts, freeze and force)
takes that copy. A register written at the ``clk`` edge ``C`` (the edge that
coincides with the ``clk_reg`` edge executing the write) is therefore used by
symbol ``n`` when ``C <= E_n``. The divider of the modulus estimator takes
``p_nom`` from the copy of the symbol that starts it.

A ``CMD`` write executed at edge ``C`` gives a one-clock pulse registered at
``C``. A clear acts at edge ``C + 1``. A forced restore is taken by the first
symbol with ``C + 1 <= E_n``.

Freeze and the tap window
~~~~~~~~~~~~~~~~~~~~~~~~~

Freeze stops the admission of errors and actions. The block then reports
quiet (``STATUS.quiet``) once every admitted error or action has made its
last port B write, and the tap window is open only while the block is quiet.
A ``STATUS`` read or a tap window access is judged at the ``clk`` edge X that
coincides with the ``clk_reg`` edge executing it (see the interface
specification, AXI4-Lite), and it sees quiet exactly when all of these hold:

- ``CTRL.freeze`` was set by a write executed at edge C with X > C + 6, and
  no write executed before edge X has cleared it.
- X > E_m + 17, where m is the last symbol since reset whose error or
  action was admitted, and E_m + 17 is the edge of its last port B write.
- X > 9, because the initial taps make their last write at edge 9. This
  holds also when ``rst_n`` is released with ``CTRL.freeze`` already set,
  and it then decides alone.

A ``STATUS`` read and a window access executed at the same edge therefore
see the same value. A read executed at the edge of the write that clears
``CTRL.freeze`` is executed first and still sees quiet. An access to the tap
window while the block is not quiet, and every access while the core is in
reset, completes with SLVERR and has no effect.

A window access to word ``j`` of lane ``l`` executed at edge X is made on
port B at the first edge ``w >= X + 4`` at which port A reads local tap
``j + 3 (mod 6)``, that is with ``(w - 1 - l) mod 6 = (j + 3) mod 6``, as an
update is, so the two ports never meet on one address. A live tap written
at ``w`` is used by the FFE from its next read, issued at ``w + 3``. A DFE
tap or its snapshot written through the window takes its value at the first
edge ``c >= X + 2`` with ``c mod 6 = (2 + LANES) mod 6``, where DFE updates
land. The write response is sent after the write has been made. An FFE
window write is thus made at ``E_m + 22`` at the earliest, five clocks after
the last write of ``e(m)``, and a DFE window write lands at ``E_m + 20`` at
the earliest, against ``E_m + 8`` for ``e(m)``.

On release of freeze the mode controller continues from the state it held,
with the averages as they ran through freeze. A level phase that saw a
frozen symbol starts again with an INIT, so taps written through the window
during a phase are replaced by the measurement spike.


Pipeline
--------

.. list-table:: Edges of symbol n
   :header-rows: 1

   * - Edge
     - Event
   * - ``P_n``
     - two samples leave the FIFO
   * - ``P_n + 1 + l``
     - lane ``l`` shifts its window
   * - ``P_n + 1 + l + j``
     - lane ``l`` reads local tap ``j``
   * - ``P_n + 10 + l``
     - lane ``l`` partial sum complete
   * - ``P_n + 11 + l``
     - running sum registered at lane ``l``'s east boundary
   * - ``E_n - 8`` to ``E_n - 5``
     - DFE product operands registered from the held taps, ``d(n - 1)`` last
   * - ``E_n - 2``
     - ``G(n)`` registered
   * - ``E_n - 1``
     - ``F(n) - G(n)`` registered
   * - ``E_n``
     - ``y(n)``, ``d(n)`` in the output register, ``symbol_valid`` high for
       one clock
   * - ``E_n + 5``
     - mode decision registered
   * - ``E_n + 6``
     - ``e(n)`` registered, status outputs updated, action sent to the DFE
   * - ``E_n + 7``
     - first broadcast stage registered in the error generator
   * - ``E_n + 8``
     - broadcast registered in every lane, DFE taps updated
   * - ``E_n + 9`` to ``E_n + 14``
     - update reads
   * - ``E_n + 12`` to ``E_n + 17``
     - port B writes

The requirements fix two latencies. Every tap carries the update of ``e(n)``
by edge ``E_n + 17``, inside the 18 clocks allowed, and the error reaches all
lanes on the same clock whatever ``LANES`` is. A decision made at ``E_n`` is
used by ``y(n + 1)``, whose DFE products start at ``E_(n+1) - 5 >= E_n + 1``,
inside the six clocks allowed.

The SRAMs have a clock-to-output delay of 5.25 to 5.4 ns at the slow corner,
so every read data bit goes straight into a flop placed at the macro pin.


Status outputs
--------------

After the edge that loads ``y(n)``, ``symbol_mode`` and ``symbol_lock`` give
the mode in which ``y(n)`` was produced, and ``status_mode``,
``status_lock`` and ``status_mse`` give the mode and MSE after the decision
for symbol ``n - 1``. ``status_lock`` and ``symbol_lock`` are high in LOCK.
The symbol outputs hold their values between symbols.

Sticky bits and event counters live in the ``clk`` domain on an ungated
clock, and the register bank reads them as levels, so a one-clock event is
never lost. A command from the register bank (clear, forced restore) becomes
a single one-clock pulse in the ``clk`` domain.


Throughput
----------

With the front end at full rate every slot is active, and one symbol leaves
every six clocks. The sustained workload of the testbench prints ``FIGURE
clocks_per_symbol N``, the mean number of clocks between successive
``symbol_valid`` pulses in steady state.


Units
-----

One module per file in ``rtl/``. Wrappers hide every kit cell and macro.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``rudbeckia_eq``
     - top level, boundary registers, unit instances
   * - ``eq_reset_sync``
     - two-flop reset synchronizer with test bypass
   * - ``eq_clock_gate``
     - wrapper of ``sg13g2_slgcp_1`` (``GATE``, ``SCE``, ``CLK``, ``GCLK``)
   * - ``eq_sram_2p``
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``: bit masks high, BIST
       inputs inactive, ``A_DLY`` and ``B_DLY`` tied to 1, memory enables
       low in test mode
   * - ``eq_input_fifo``
     - input register, 4-entry FIFO, slot grid, overflow event
   * - ``eq_lane``
     - one lane: window, tap bank, history bank, FFE and update
       multipliers, sample count, running sum stage, window port
   * - ``eq_feedback``
     - DFE taps and snapshot, decision history, ``F - G``, slicer, output
       register
   * - ``eq_error_gen``
     - errors, statistics, broadcast launch
   * - ``eq_modulus``
     - power average, scale divider, level sum, level gain and step offset,
       level watch
   * - ``eq_mode_ctrl``
     - mode state machine, counters, actions, error admission, quiet
   * - ``eq_events``
     - sticky bits and event counters (``clk``, ungated), command pulses
   * - ``eq_reg_bank``
     - AXI4-Lite slave and configuration registers (``clk_reg``)
   * - ``eq_window``
     - tap window sequencer in the ``clk`` domain

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Every signal below leaves a register. "At edge X" means that the register
takes the value at edge X, so the value is seen from just after X until the
next update.

``eq_input_fifo`` to lane 0: ``slot_start`` (high after ``P_n`` for one
clock, for an active slot) with ``slot_x0`` (older, ``x[2n]``) and
``slot_x1`` (newer, ``x[2n + 1]``), each 20 bits (I in the low 10), all
registered at ``P_n``. Also ``ev_overflow`` (one clock). ``eq_modulus`` takes
``slot_start`` and ``slot_x1`` as well, for the level watch.

Lane ``l`` shifts its window at ``P_n + 1 + l`` and registers the two
samples that leave it (taps 4 and 5 before the shift) as ``shift_out`` at the
same edge, for lane ``l + 1``; ``sum_i``, ``sum_q`` (32 bits),
registered at ``P_n + 10 + l`` (the running sum up to lane ``l - 1``), with
``sum_valid``. The last lane's sum is ``F(n)``, registered at ``E_n - 2``.
The last lane also sends ``dfe_start``, high after ``E_n - 5`` for one clock.

``eq_error_gen`` to every lane: the broadcast, registered at ``E_m + 7`` in
the error generator and again at ``E_m + 8`` in each lane:
``bc_valid``, ``bc_action[1:0]`` (0 update, 1 snapshot, 2 restore, 3 init),
``bc_err_i``, ``bc_err_q`` (14 bits), ``bc_mu[4:0]``. An admitted error or an
action is launched, nothing else. The lane starts its update or action with
the read issued at ``E_m + 9``. The address of that read is registered at
``E_m + 8`` from the first broadcast stage.

``eq_error_gen`` to ``eq_feedback``: a separate, earlier copy of the valid
and the action, registered at ``E_m + 6`` from the mode decision, with a
flag set when the DFE takes the update. It carries no error, because the DFE
forms its update from its own decision-directed error and ``mu_dfe``. The
DFE applies the update or action at ``E_m + 8``.

``eq_window`` to each lane: ``win_req`` (one clock), ``win_lane``,
``win_word[3:0]`` (0 to 5 live, 8 to 13 snapshot), ``win_write``,
``win_wdata[31:0]``. The lane answers with ``win_done`` (one clock) and
``win_rdata[31:0]``. ``eq_feedback`` has the same port for the DFE taps,
and answers one clock after it serves an access, from the tap number it
took at the serve.
The request fields hold from ``win_req`` until ``win_done``, and the lane
takes the write data when it starts the port B access, not when it accepts
the request, so a window write never depends on the lane being idle when it
arrives.
``eq_window`` sees a request executed at ``clk_reg`` edge X first at X + 1,
and judges it by ``quiet`` delayed by one clock, which is the level that a
``STATUS`` read executed at X returns.

``eq_mode_ctrl`` receives the per-symbol statistics and sends ``mode``,
``lock``, ``quiet``, ``snap_valid``, the action and admission for each
symbol, and ``loss_event`` and ``restore_rejected_event`` to
``eq_events``. ``quiet`` rises at edge ``max(C + 6, E_m + 17, 9)`` with
the edges of Freeze and the tap window, and falls in the clock after freeze
is cleared. With each decision, registered at ``E_n + 5``, it tells
``eq_modulus`` whether ``q(n)`` enters the level sum, whether it is the first
or the last of the phase (symbols 8 and 71), whether the decision is the
INIT that ends a phase, and whether it follows the level (``dec_follow``).
``eq_error_gen`` takes the action and whether an INIT ends a phase, and sets
the averages back at ``E_n + 6`` after every other INIT.

``eq_modulus`` holds ``q(n)`` from ``E_n + 3`` for the decision. It takes the
level division with a divider of its own, so it never waits for the scale
divider, and the square root one bit a clock, in 21 clocks from the decision
of symbol 71 of a phase or from a decision that follows the level. After a
decision that follows the level for symbol ``n``, ``g`` is loaded at
``E_(n+8)``, and the step offset registered a clock later is that of the
decision for symbol ``n + 8``. It sends ``init_spike[14:0]`` to the lane that holds the spike
tap, registered at ``E_n + 6`` of every INIT and held between them, and the
lane registers it again. With ``rde_limit`` at 2 or more, two INITs are at
least two symbols apart, so the value holds through each one's port B
writes, which end at ``E_n + 17``, before the next INIT's value is
registered at ``E_n + 18`` at the earliest. With ``rde_limit`` below 2 the
next INIT can follow one symbol later, and its value, registered at
``E_n + 12``, reaches the spike write of the first (see Input level).
It sends ``step_offset[2:0]`` to ``eq_error_gen``, which adds it to the step
of the broadcast.
It registers ``slot_x1`` at ``P_n + 1``, its two squares at ``P_n + 2`` and
``qx`` at ``P_n + 3``, adds ``qx`` to the watch sum at ``P_n + 4``, and
registers ``level_moved`` and ``level_judged`` to ``eq_mode_ctrl`` at
``E_n + 1``. ``level_judged`` is high for symbol ``n = 255 mod 256`` once a
level phase has ended with its INIT since reset, ``level_moved`` when that
symbol's block has moved as well, and both are low for every other symbol
and hold until ``E_(n+1) + 1``, past the decision for symbol ``n`` at
``E_n + 5``. ``L_ref`` is taken at ``E_m + 6`` of the INIT that ends a phase
or of a decision that follows the level, so the judgement at ``E_n + 1``
sees it as the decisions before symbol ``n`` left it.
