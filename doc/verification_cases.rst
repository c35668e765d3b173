Test cases
----------

The cases are written by ``model/gen_cases.py``, which drives the reference
model one ``clk`` cycle at a time and records what it drove and what the
model produced. The cases are written for ``LANES`` = 3, and together they
run for 1,455,310 ``clk`` cycles. Every random source has a fixed seed, so the
files are the same on every run of the generator, which takes about 35 s.
With ``--trace NAME`` it prints one case clock by clock instead (slot
boundaries, lane 0's tap reads with their values, symbols, decisions and the
start of every update or action).

The symbols are random 1024-QAM levels, shaped by a raised-cosine pulse with
a roll-off of 0.2 and sampled at T/2, so that level ``a`` arrives as ``8a``
at unit gain. White Gaussian noise is added 38 dB below the signal. The
nominal channel has a pre-cursor echo one symbol early (0.020, 0.9 rad) and
post-cursor echoes at 1.5 and 3.5 symbols (0.036, -2.1 rad and 0.014,
0.4 rad). The echo fade has echoes of 0.10, 0.30 and 0.20 at -1, +1 and
+2.5 symbols, the deep fade lowers the level by 8 dB, and the clean channel
has the main path alone. The early ray channel (``EARLY_RAY``) has the main
path and a real echo of 0.5 one symbol early. A change of channel reaches
the block up to 16 symbols late, because the source generates its samples in
blocks.

Unless the table says otherwise, every case writes the acquisition settings
before ``rst_n`` is released and then sends samples at the full rate. They
are ``STEP`` = 0x080B_0C10 (``mu_rde`` 12, the reset value), ``DISP`` =
0x1000_07D0, ``MSE_LEVELS`` = 0x0022_4022 (``lock_enter`` 34, ``lock_hold``
4, ``unlock_level`` 34, the reset value), ``COUNTS`` = 0x0200_0040 and
``LIMITS`` = 0x0400_0C00 (``rde_limit`` 3072, ``snap_interval`` 1024). They
are the acquisition configuration that the specification's acquisition
limits refer to, and ``ACQUIRE`` in the generator. ``acquire_low``,
``acquire_high``, ``loss_blind``, ``resets`` and every later segment keep
``rde_limit`` at its reset value instead (``LEVEL_RANGE`` in the
generator), as the limits assume.

Every acquisition starts with a level phase of 80 symbols in BLIND in which
no error is admitted, and RDE is entered when the dispersion average has
fallen below ``rde_enter``, at about symbol 330 after a reset. In RDE the
MSE average wanders around ``lock_enter`` until it stays below it for 64
decisions, so the time to the entry trial varies between cases by more than
1,000 symbols, and LOCK follows ``trial_limit`` (512) symbols later unless
the trial fails. Symbols are numbered from 0 after each core reset. An
event "at symbol ``n``" is the decision of symbol ``n``, so "LOCK at 1642"
makes symbol 1643 the first in LOCK. The generator asserts each event that
the table names, and a case that misses one is not written.

Five cases go on after their first part with further segments. A segment
starts with an ``rst_n`` pulse while the input is stopped. The acquisition
configuration (``LEVEL_RANGE``, with ``CTRL`` where the table gives it) is
written while the core is in reset, and a new source then sends samples at
the full rate, as at the start of a case. The generator asserts nothing
about lock in these segments. It runs the model until the segment has
shown what the testbench judges, or until the limit has passed, and then
ends the segment, so that a design that misses a limit still gets its
stimulus and expected symbols, and the miss shows in the bench run and in
the model tests. A segment that acquires ends ``SETTLE_SYMBOLS`` + 1
symbols after its first symbol in LOCK, or after ``LOCK_WITHIN`` symbols
without LOCK. A segment with a change of level (``level_change`` in the
generator) runs on the nominal channel until ``CHANGE_AFTER_LOCK`` (1,500)
symbols after its first symbol in LOCK. The input level then steps down by
3 dB for good, or the deep fade follows for 400 symbols and then the
nominal channel again. The segment ends ``SETTLE_SYMBOLS`` + 1 symbols
after the first symbol in LOCK that follows a loss of lock. Without a
loss or a return it ends ``RELOCK_WITHIN`` symbols after the step, or
``RELOCK_AFTER_FADE`` symbols after the end of the deep fade (see the
verification document, Return to LOCK after a change of level). A segment
with a slow change of level (``level_ramp``) changes the level
``CHANGE_AFTER_LOCK`` symbols after its first symbol in LOCK in equal steps
every 16 symbols, and ends ``SETTLE_SYMBOLS`` + 1 symbols after the change
and 20 more for the reads. Each segment ends with a read of ``STATUS`` and ``MSE``, or ``STATUS`` and
``EVENTS``, with the input stopped.

An AXI operation whose response the specification leaves open, a tap window
access that meets an ``rst_n`` pulse or a register write that meets a
``reg_rst_n`` pulse, has bit 11 set in its ``.axi`` word, and its response
and read data are not checked. Reads of status registers are placed where
the value is steady for at least six ``clk`` cycles on each side of the
executing edge, except in the stretches that find the edges of quiet. There
a ``STATUS`` read and a tap window access are strict operations at one
exact edge (``exact`` in the generator), and their expected response and
data are the model's at that edge. A core reset inside a case can place
core edge 0 on either parity of the ``clk_reg`` edges (``restart_core``),
so that every edge of a range can be reached.

.. list-table::
   :header-rows: 1
   :widths: 14 38 34 14

   * - Case
     - Exercises
     - Checked
     - Cycles
   * - ``workload``
     - full input rate, nominal channel, level phase to symbol 79, BLIND to
       RDE at symbol 336, the entry trial at 1130, LOCK at 1642, the
       snapshot at 1643 and refreshes every 1024 symbols (2667, 3691, 4715)
     - every symbol, ``FIGURE clocks_per_symbol``, the acquisition limits
     - 30,200
   * - ``acquire_low``
     - input 6 dB below nominal. The level phase measures a power of 605,
       which sets ``g`` to its limit of 512, the spike to 32767 and the step
       offset to -2. RDE at symbol 328, the entry trial at 1220, LOCK at
       1732. Then a segment on the
       early ray channel at nominal level (seed 4). Its level phase sets
       ``g`` to 239 and RDE follows at symbol 429. RDE runs out of
       ``rde_limit`` at 16813, 33198, 49583 and 65968, each time returning
       to BLIND with its taps and to RDE on the next symbol. The entry trial
       from 70646 fails at 70807 and restores the taps of RDE, the next
       from 78337 reaches LOCK at 78849, and symbol 81839 is the first in
       LOCK with the MSE below 16. The segment ends 200 symbols later
     - every symbol, the acquisition limits in the first segment,
       ``STATUS`` and ``MSE`` with the input stopped. The second segment is
       judged against the nominal limits and printed as ``LISTED MISS``,
       which fails the run only if it meets every one, and is held to the
       early ray channel's own limit of 300,000 symbols
     - 509,562
   * - ``acquire_high``
     - input 3 dB above nominal, jittered input with idle slots. The level
       phase measures a power of 4818 (``g`` = 192, spike 12288, step offset
       +1). RDE at symbol 317, the entry trial at 2666, LOCK at 3178. Then
       a segment at 3 dB above nominal at the full rate with seed 507
       (``g`` = 172, RDE at 345, the entry trial at 3347, LOCK at 3859).
       Then a segment 5 dB below nominal (seed 2, LOCK at 1610) whose level
       rises by 5.5 dB over 12,000 symbols from symbol 3111, and one with
       ``CTRL.restore`` = 0 at nominal (seed 5, LOCK at 3568) whose level
       falls by 4.5 dB over 10,000 symbols from 5069; both hold LOCK, with
       a snapshot refresh every 1024 symbols
     - every symbol, the acquisition limits in every segment, ``STATUS``
       and ``MSE`` with the input stopped, and in the last two no symbol out
       of LOCK after the first and the MSE bound at the segment's end
     - 255,668
   * - ``lock_dip``
     - RDE at symbol 351 on the nominal channel, then 60 symbols of the echo
       fade, which take the MSE to about 150. Clean input from symbol 412
       until the MSE falls below ``lock_enter``, then the echo fade again.
       The samples already on their way keep the MSE below ``lock_enter``
       for 30 decisions (symbols 556 to 585), and the mode stays RDE. After
       symbol 664 clean input is held: the MSE is below ``lock_enter`` from
       symbol 2296, the entry trial follows at 2359, the 64th decision in
       a row, and LOCK at 2871
     - every symbol, ``symbol_lock`` low and the mode RDE in symbols 395 to
       664 with a run of 8 to 63 symbols below ``lock_enter``, the entry
       trial only after 64, LOCK after 512 decisions of it
     - 18,255
   * - ``loss_restore``
     - ``snap_interval`` = 512, an echo fade of 70 symbols that starts 60
       symbols before the end of a refresh interval, so that the unlock
       count covers it (LOCK at 2635), RESTORE at symbol 3184, TRIAL, LOCK
       at 3324, refreshes at 3325 and 3837, and a second fade of 70 symbols
       restored from the second refresh (RESTORE at 4108, LOCK at 4317).
       The next refresh, at 4559, counts on from the snapshot count held at
       the loss. Then two segments with ``CTRL.restore`` = 1. In the first
       the input level steps 3 dB down for good (seed 1, LOCK at 3539, step
       at 5040), the restore at 5226 is followed by a trial that runs out
       (INIT at 5738), and a new acquisition reaches LOCK at 10188. In the
       second the deep fade (seed 3, LOCK at 3099, fade from 4600) is
       restored at 4830 and the trial reaches LOCK at 5096
     - every symbol, no refresh between the start of the fade and the
       restore, ``STATUS`` and ``EVENTS``. In each segment the acquisition
       limits, LOCK held until the change, a loss of lock after it, and
       LOCK again with the MSE below 16
     - 132,642
   * - ``loss_blind``
     - ``CTRL.restore`` = 0, ``trial_limit`` = 256: an echo fade of 70
       symbols, over before the level phase measures, loss of lock to BLIND
       (INIT) at symbol 1581 after LOCK at 1386, new lock at 4340. Then
       ``CTRL.restore`` = 1 and ``rde_limit`` = 512: an echo fade of 250
       symbols whose trial runs out (RESTORE at 4565, INIT at 4821), an RDE
       from 5158 that runs out at 5670 and returns to BLIND with its taps,
       RDE again at 5671 with ``rde_limit`` back to its reset value, LOCK
       again at 7249. Then three segments with ``CTRL.restore`` = 0 and the
       deep fade: seed 1 (LOCK at 3539, fade from 5040, loss at 5209), seed
       4 (LOCK at 2886, fade from 4387, loss at 4560) and seed 267 (LOCK at
       1725, fade from 3226, loss at 3367). Each loss falls inside the fade,
       so its level phase measures the faded input. The level watch
       measures again after the fade (INIT at 5631, 4863 and 3839), and LOCK
       follows at 8997, 7939 and 10571
     - every symbol, ``STATUS`` and ``EVENTS``. In each segment the
       acquisition limits, LOCK held until the change, a loss of lock after
       it, and LOCK again with the MSE below 16
     - 228,410
   * - ``rde_fade``
     - ``rde_exit`` = 3072, the deep fade for 130 symbols, 40 symbols after
       RDE is entered at symbol 375, back to BLIND by ``rde_exit`` at 540.
       The level phase to 620 sees the last faded samples in its first
       symbols and sets ``g`` to 274. The averages start again at the INIT,
       so RDE follows at 878, the entry trial at 2125 and LOCK at 2637. The
       fade does not reach the reset value of ``rde_exit`` (4096), because
       the scale follows the power average too slowly. Then a segment (seed
       12, ``CTRL.restore`` = 0, ``unlock_count`` = 1024) with the deep fade
       for 600 symbols in RDE, entered at 375: the level watch ends the RDE
       with an INIT at 767, the level phase measures the fade, and the
       watch measures again after it (INIT at 1279). RDE at 1623, LOCK at
       5127. Then the deep fade for 600 symbols in LOCK: with the MSE above
       ``lock_enter`` the watch declares the loss (INIT at 6911) before the
       unlock count can, measures again after the fade (INIT at 7423), and
       LOCK follows at 10040
     - every symbol. The generator asserts that each watch action falls on
       a symbol 255 mod 256 within two blocks of the fade's start
     - 86,739
   * - ``jitter``
     - jittered input at the limit of two samples in six clocks with late
       pairs, LOCK at 2693, then seven samples on consecutive clocks into
       an empty FIFO at a fixed phase of the slot grid (two dropped, at
       symbol 3006). An even number of drops keeps the on-time samples at
       odd indices, so lock holds
     - every symbol, ``STATUS.overflow`` and ``EVENTS`` before and after
       ``CMD.clear``, ``SYMBOLS``
     - 24,219
   * - ``registers``
     - with the core in reset: every register's reset value, ``wstrb``
       patterns on every RW register, writes to RO registers, DECERR, the
       tap window (SLVERR). In RDE, once 32 decisions in a row are below
       ``lock_enter``, a write of ``MSE_LEVELS`` executed at exactly
       ``E_n`` lowers ``lock_hold`` from 4 to 1, so that symbol ``n`` is
       the first to use it and the entry trial starts at ``n`` = 2092.
       ``lock_hold`` then returns to 4. Then in traffic: window SLVERR,
       forced restore (RESTORE at 2411 in the entry trial, a restore trial
       to LOCK at 2475),
       freeze, forced restore rejected, quiet, every window word read,
       window writes with read-back, a window write with ``wstrb`` = 0x3, a
       window read and write in one cycle, frozen traffic on written taps,
       release of freeze with a window read in the same cycle. Then forced
       LOCK at full rate, restarted by ``rst_n`` with edge 0 on each parity
       in turn: freeze executed at ``E_m + 1`` or ``E_m + 2`` after an
       admitted ``e(m)``, and a ``STATUS`` read and a window write to lane
       0's tap 4 (the word that ``e(m)`` writes last) executed together at
       one edge from ``E_m + 12`` to ``E_m + 20``, nine runs in all. With
       the input stopped, the same at ``C + 6``, ``C + 8`` and ``C + 10``
       after the freeze write. Then in frozen forced LOCK at full rate,
       window writes to word 2 of each lane and to ``b_1`` executed at each
       of the six phases of the slot grid (three for each parity of edge 0)
     - register contents and responses, every symbol, the entry trial at
       the symbol whose copy first holds the new ``lock_hold``, mode held at LOCK
       while frozen, loss and restore after release, ``CMD.clear``. Quiet
       and OKAY exactly from ``E_m + 18`` and from ``C + 7``, each window
       word read back (the written value after OKAY, the value left by
       ``e(m)`` after SLVERR), and every symbol after each window write in
       traffic
     - 30,107
   * - ``resets``
     - ``rst_n`` alone for 3 cycles while frozen in LOCK with a sample
       captured at core edge 0, old snapshot words read through the window,
       new acquisition after release (the level phase, marked for restart
       by the freeze, starts again with an INIT at symbol 40, LOCK at
       4907); ``reg_rst_n``
       alone for 3 ``clk_reg`` cycles with a read in the first cycle after
       it; both together with a sample and an access in the first cycle
       after (LOCK at 1905). Then with ``CTRL.freeze`` held and the input
       stopped, 39 pulses of ``rst_n``, each followed by a ``STATUS`` read
       and a window write executed together at one edge from 0 to 12, to
       one of the words that the initial taps write at edge 9 (taps 5, 10
       and 15)
     - every symbol, ``STATUS``, snapshot words kept, live taps back to
       their initial values, configuration back to reset values. Quiet and
       OKAY exactly from edge 10, and each word read back (the written value
       after OKAY, zero after SLVERR)
     - 68,246
   * - ``reset_crossing``
     - ``reg_rst_n`` asserted at each of the eight ``clk`` cycles of a
       ``MODULUS`` write in LOCK, then ``rst_n`` asserted at each of 24
       cycles of a tap window access while frozen, new acquisition (LOCK at
       3163)
     - every symbol, ``MODULUS`` and ``CTRL`` at their reset values, quiet
       after each core reset
     - 36,098
   * - ``forced``
     - ``STEP`` = 0x070B_0C10. ``CTRL.force`` from LOCK with ``force_mode``
       BLIND, RDE, LOCK and TRIAL for about 60 symbols each from symbol
       2737, ``CMD.restore`` under force, release in TRIAL and LOCK at symbol
       3063. Then forced BLIND with ``MODULUS`` = 0xFFFF_FFFF from symbol
       3172, so that the scale reaches 512 and the dispersion sample, the
       CMA error, the outputs and the FFE taps saturate, and ``mu_cma`` = 0
       for 50 symbols. Then ``p_nom`` = 1, which takes the scale to 128, and
       forced LOCK with ``mu_dd`` = 31 and ``mu_dfe`` = 0, which saturates
       the DFE taps. Then the acquisition ``STEP``, ``MODULUS`` =
       0x0001_0EE8 and release in LOCK with ``CTRL.restore`` = 0: loss to
       BLIND at 4020 and a level phase that clips ``r`` at 64 (``g`` = 128,
       step offset +2). Then ``p_nom`` = 5456, forced LOCK and release: loss
       at 4235 and a level phase that sets ``g`` to 375 (step offset -1).
       Then ``rde_limit`` = 1 and a core reset: every level phase ends with
       an INIT at its symbol 79 that loads ``g`` (348, then 374) and an INIT
       of rule 6 on the next symbol (79 and 80, 160 and 161). Then, on
       samples with I and Q uniform in -60 to 60, ``DISP`` = 0xFFFF_FFFF,
       ``MSE_LEVELS`` = 0x0FFF_0FFF, ``COUNTS`` = 0x0008_0100 and
       ``LIMITS`` = 0x00EF_FFFF (``snap_interval`` 239) and a core reset:
       entry trial at 81 and LOCK at 89 with its pending SNAPSHOT at 90.
       ``CTRL.restore`` = 0, ``COUNTS`` = 0xFFFF_0001 and ``MSE_LEVELS`` =
       0x0000_0FFF give the loss at 180 with the snapshot counter part way
       (89), and ``MSE_LEVELS`` = 0x0FFF_1FFF in BLIND the entry trial at
       277, which ``CMD.restore`` leaves by the RESTORE at 286: LOCK at
       302, and the periodic SNAPSHOT at 541
     - every symbol, ``STATUS`` in each forced mode and with
       ``restore_rejected``, ``MSE`` and ``MEASURE`` at both limits of the
       scale, and every FFE tap and then every DFE tap read through the
       window while frozen, the symbol that reads the spike tap between the
       two INITs (measurement spike, not ``64 * g``), and every FFE and DFE
       snapshot word read with the input stopped at symbol 520 and again
       at 560, on either side of the periodic SNAPSHOT
     - 35,164
