Rudbeckia-EQ verification
=========================

The block is verified by one self-checking testbench, ``rudbeckia_eq_tb``
in ``tb/rudbeckia_eq_tb.sv``, written from the specification and the
interface specification. It instantiates ``rudbeckia_eq`` once, as ``dut``,
with its default parameters (``LANES`` = 3), and replays test cases that the
reference model's generator (``model/gen_cases.py``) writes into
``tests/cases/``. Every symbol is compared bit for bit with the model. A set
of checks that need no model runs beside the comparison in every run. The
bench reads its cases with ``$readmemh`` and writes no file.

The bench is built by Verilator (``--binary --timing``) and runs from the
project root, once for each ``+test=NAME`` entry of the design description,
with ``+period_ns`` giving the ``clk`` period (7.0 ns by default). Its last
line is ``BENCH PASS``, or it prints ``BENCH FAIL`` with the first mismatch
(cycle, field, expected value, value seen) and stops. The limits of
acquisition and of the return to LOCK are judged at the end of each
segment of a run (see Acquisition and lock entry). A segment that misses
one prints a ``LIMIT`` line, the run goes on, and it fails at its end with
the number of misses and the first of them. The early ray segment of
``acquire_low`` is a listed miss against the nominal channel's acquisition
limits. Those misses are printed as ``LISTED MISS`` lines and do not fail
the run, but the run fails if that segment meets every one of them, so that
the list cannot go stale. The same segment is held to the early ray
channel's own limit, whose miss fails the run like any other.


Clocks and timing
-----------------

``clk`` and ``clk_reg`` come from one process. ``clk_reg`` has twice the
period, and its rising edges fall on the even rising edges of ``clk``. Both
are set by blocking assignments in the same time step, so no flop of either
domain sees a delta race. Rising edges of ``clk`` are numbered
``c = 0, 1, 2, ...`` from the start of the simulation, and every cycle number
in a case file or a message is such a number.

The bench drives its inputs and samples the outputs at the falling edge of
``clk``. An input driven after rising edge ``c`` is therefore taken at edge
``c + 1``, and an output sampled after edge ``c`` is the value loaded at
edge ``c``. This holds without change for gate-level netlists, whose clock
trees add delta cycles.

Both resets are low when the simulation starts. The bench follows each reset
as the block sees it. When ``rst_n`` is sampled low at ``clk`` edge ``t``,
the core is in reset at edge ``t + 2``, and the first edge at which it is
sampled high again, plus two, is edge 0 of the core. The register bank is
followed in the same way with ``reg_rst_n`` at ``clk_reg`` edges. No output
is judged before its own domain's reset has acted, because gate-level runs
start from random or all-ones flop and memory contents.


Case files
----------

Each case ``NAME`` has three text files in ``tests/cases/``. Each begins
with a comment line and ends with an end marker.

.. list-table::
   :header-rows: 1

   * - File
     - One word per
     - Fields
     - End marker
   * - ``NAME.stim``
     - ``clk`` cycle, 32 bits
     - [31] ``rst_n``, [30] ``reg_rst_n``, [20] ``sample_valid``,
       [19:10] ``sample_i``, [9:0] ``sample_q``
     - ``FFFFFFFF``
   * - ``NAME.axi``
     - AXI operation, 128 bits
     - [127:96] cycle (even), [95:92] op, [91:80] address, [79:48] data,
       [47:16] mask, [15:12] ``wstrb``, [11] unchecked, [10] strict,
       [9:8] expected response
     - op 0
   * - ``NAME.exp``
     - expected symbol, 96 bits
     - [95:72] cycle of ``E_n``, [71:60] ``symbol_soft_i``,
       [59:48] ``symbol_soft_q``, [47:43] ``symbol_hard_i``,
       [42:38] ``symbol_hard_q``, [37:36] ``symbol_mode``, [35]
       ``symbol_lock``, [34:33] ``status_mode``, [32] ``status_lock``,
       [31:20] ``status_mse``, [19:0] zero
     - all ones

Line ``c`` of the stimulus is driven after edge ``c``. After the end marker
the bench holds both resets high and ``sample_valid`` low for 200 more
cycles and then gives its verdict. A missing file or a missing end marker
fails the run.

The AXI operations are 1 (write), 2 (read and compare) and 3 (poll). A read
compares ``rdata`` with the expected data under the mask, and a poll repeats
its read until the masked data match, eight ``clk`` cycles after each read
has returned, for at most 2000 reads. Every write and every read also
compares its response code. An unchecked operation (bit 11) is executed in
the same way, but neither its response nor its read data is compared. The
generator marks the accesses whose outcome the specification leaves open
this way.


AXI master
----------

The bench presents an operation just after the ``clk_reg`` edge at its cycle,
or as soon as the operation before it has completed, whichever is later. A
write presents ``AW`` and ``W`` and completes with its ``B`` handshake, and a
read presents ``AR`` and completes with its ``R`` handshake. A write and a
read listed one after the other with the same cycle are presented together,
on their two channels, so that both reach the slave at the same edge. A
strict operation (bit 10) that cannot be presented exactly at its cycle
fails the run.

Operations that are not strict, and that leave enough time before the next
operation, vary the master's timing. ``bready`` or ``rready`` is then low in
the first cycle of the response. The time needed is 32 ``clk`` cycles, or 12
for an operation that expects DECERR, whose latency is fixed. A write that
expects DECERR also presents ``AW`` one ``clk_reg`` cycle before ``W``, or
``W`` before ``AW``, in turn. No other write is split, because the split
moves the edge at which the write is executed. Polls and strict operations
accept every response at once.

When the register bank's reset acts while the slave holds part or all of an
operation, the slave drops it without a response. The bench then abandons
the operation without a check, notes it in the log and goes on with the
next. An operation that the slave has not taken stays presented through the
reset and is taken after it.


Checks
------

The symbol comparison checks every ``symbol_valid`` pulse against the next
expected word, field by field, including its cycle, so a late, early,
missing or extra symbol fails. The model applies the fixed latencies of the
specification (the DFE loop of one symbol and the update of every tap by
edge ``E_n + 17``), so the comparison checks them too. The status outputs
are compared at every symbol.

The model test ``test_update_edges`` holds the model to those edges. A tap
read issued at ``E_m + 14`` returns the value that ``e(m)`` updates, and one
issued at ``E_m + 15`` returns the updated value. The DFE takes ``e(m)`` at
``E_m + 8``, so back to back ``y(m + 2)`` misses it and ``y(m + 3)`` carries
it. The test failed on the model of release 1.0, whose lanes read at
``E_m + 8`` to ``E_m + 13``, and on a copy of the present model with the DFE
moved to ``E_m + 9``.

Four model tests hold the edges of quiet and of the tap window.
``test_quiet_after_an_admitted_error`` takes quiet as a ``STATUS`` read or a
window access would see it at every edge from ``E_m + 10`` to ``E_m + 22``
after freeze follows an admitted ``e(m)``, for both parities of edge 0, and
checks that a ``STATUS`` read and a window write executed together agree on
both sides of ``E_m + 17``. ``test_quiet_after_freeze`` does the same from ``C``
to ``C + 11`` without traffic, and ``test_quiet_after_reset_with_freeze_held``
from edge 1 to 13 with a window write at every ``clk_reg`` edge.
``test_window_write_edges`` writes a word of each lane at each of the six
phases of the slot grid, and ``b_1`` at each phase, while frozen traffic
runs. The first read that returns the new word must be the one issued at
``w + 3``, and ``b_1`` must change at the first ``c >= X + 2``. On the model before these
edges were fixed (commit 08e0875), which judged a window write after the
core's step and made it at once, all four failed: a write at ``E_m + 17``
got OKAY, quiet at ``C + 7`` was clear, a write at edge 9 got OKAY, and the
first read after ``X`` returned the new word. A copy of the present model that
lands a DFE window write at ``X + 1`` failed the DFE part.

``test_level_init_followed_by_init`` runs a level phase at ``rde_limit`` 1
and requires the INIT at symbol 79 to load ``g`` and write 16384 to the
spike tap, and the INIT of rule 6 to follow at symbol 80. The model already
did so, and a copy that takes the spike at the decision of its INIT failed
it.

The checks below need no model and run in every run. The acquisition
runs and the runs with a loss of lock add checks of their own (see
Acquisition and lock entry, and Return to LOCK after a change of level).

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - symbol spacing
     - successive ``symbol_valid`` pulses are at least six ``clk`` cycles
       apart, checked in the replay and by a concurrent assertion
   * - core reset
     - no ``symbol_valid`` while the core is in reset, and ``status_mode``,
       ``status_lock`` and ``status_mse`` at 0, 0 and 4095
   * - first symbol
     - no ``symbol_valid`` before core edge 21, the earliest ``E_n``
       (``P_n >= 6``, ``E_n = P_n + 12 + LANES``)
   * - lock flags
     - ``symbol_lock`` equals (``symbol_mode`` = 2), ``status_lock`` equals
       (``status_mode`` = 2), in every cycle
   * - output hold
     - the symbol outputs do not change in a cycle without ``symbol_valid``,
       and the status outputs change only at ``E_n + 6``
   * - AXI responses
     - ``bvalid`` and ``rvalid`` stay high with a stable response until
       accepted, and never rise without a taken request
   * - AXI readies
     - a channel's ``ready`` is low while its transfer awaits its response,
       and every ``ready`` and ``valid`` output is low while the register
       bank is in reset
   * - unknown values
     - no output is X or Z once its domain's reset has acted (this has
       effect only in a four-state simulator)
   * - watchdog
     - a run that has no verdict 2000 ``clk`` cycles after the end of its
       stimulus fails, and so does an AXI operation without a response
       after 4000 ``clk`` cycles


Runs
----

Runs 1 to 8 and 12, and the parts of runs 9 to 11 whose outcome the
specification defines, are compared symbol by symbol with the model.
Register outcomes are checked by the read and poll operations of each case.
The sign-off command allows twelve runs, so the edges of quiet and of the
tap window (see the specification, Freeze and the tap window) are checked by
stretches added at the end of ``registers`` and ``resets``, and the INITs one
symbol apart at the end of ``forced``. For the same reason the acquisitions
of the early ray channel and of a second noise sequence at 3 dB above nominal
are segments after a core reset at the end of ``acquire_low`` and
``acquire_high``, the changes of level in LOCK are segments at the end
of ``loss_restore`` and ``loss_blind``, and the slow changes of level that DD
follows are segments 2 and 3 of ``acquire_high``. Their accesses are strict operations
at exact edges, answered as the model answers them there. On the RTL of
commit 08e0875, before quiet and the window were fixed, ``registers``
failed at the ``STATUS`` read executed at ``E_m + 17`` (0x8E against 0x86)
and ``resets`` at the window write executed at edge 5 (OKAY against
SLVERR), and both failed again on copies of the fixed RTL with the drain
one or two clocks shorter. Cases written by the model before its window
edges were fixed failed on the fixed RTL in ``resets`` (a window write at
edge 9 answered SLVERR against OKAY) and, with the quiet stretches left
out, in ``registers`` at the first symbol after a window write in traffic.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Exercises
     - Checks
   * - ``workload``
     - sustained full input rate on a multipath channel with a pre-cursor
       echo, blind acquisition through RDE to LOCK, then steady state
     - every symbol, and the throughput figure, and gives the activity for
       power
   * - ``acquire_low``
     - input 6 dB below nominal, the largest gain of the level phase, then
       the early ray channel at nominal level
     - every symbol, the acquisition limits, with the early ray segment
       judged as a listed miss against them and held to its own limit
   * - ``acquire_high``
     - input 3 dB above nominal, with idle slots, then at full rate with
       another noise sequence; then in LOCK a rise of 5.5 dB from 5 dB below
       nominal over 12,000 symbols (``CTRL.restore`` = 1) and a fall of
       4.5 dB from nominal over 10,000 (``CTRL.restore`` = 0)
     - every symbol, the acquisition limits with jittered input and at full
       rate, and no symbol out of LOCK in the changes of level with the MSE
       bound after each
   * - ``lock_dip``
     - an MSE dip below ``lock_enter`` of fewer than 64 symbols in RDE on an
       unequalized channel, then clean input held until LOCK
     - every symbol, no LOCK in the dip, an entry trial after 64 symbols
       below ``lock_enter`` and LOCK after ``trial_limit`` symbols of it
   * - ``loss_restore``
     - loss of lock in a fade, restore of the snapshot, return to LOCK, a
       fade across a snapshot refresh interval, then a step of the input
       level 3 dB down in LOCK and the deep fade in LOCK
     - every symbol, no refresh during the unlock count, loss of lock and
       return to LOCK after each change of level
   * - ``loss_blind``
     - loss of lock with ``CTRL.restore`` = 0, a restore trial that reaches
       ``trial_limit`` and an RDE that reaches ``rde_limit``, then the deep
       fade in LOCK with ``CTRL.restore`` = 0 on three noise sequences
     - every symbol, fall back to BLIND with the initial taps, RDE back to
       BLIND with its taps, loss of lock and return to LOCK after each deep
       fade
   * - ``rde_fade``
     - a fade during RDE, before lock
     - every symbol, return to BLIND and a second acquisition
   * - ``jitter``
     - idle slots, bursts of two samples in six clocks, a FIFO overflow
     - every symbol, ``STATUS.overflow`` and ``EVENTS`` read back, then
       ``CMD.clear``
   * - ``registers``
     - reset values, reads and writes, ``wstrb``, DECERR, ``CMD``, the tap
       window before and after quiet, a read and a write in one cycle,
       forced restore while frozen, freeze with written taps. Then a
       ``STATUS`` read and a window write executed together at each edge
       from ``E_m + 12`` to ``E_m + 20`` after freeze follows an admitted
       ``e(m)``, and at ``C + 6`` to ``C + 10`` without traffic, and window
       writes in frozen traffic at every phase of the slot grid
     - register contents and responses, symbols where they are defined,
       no loss of lock while frozen, written taps used after release, the
       exact edge at which quiet rises, the response and read-back of each
       window write, and the symbols that first use each written tap
   * - ``resets``
     - ``rst_n`` alone, ``reg_rst_n`` alone and both, each at its minimum
       length in traffic, with a sample or an access in the first cycle
       after, then ``rst_n`` released with freeze held and a ``STATUS`` read
       and a window write executed together at each edge from 0 to 12
     - every defined symbol, restart from SRAM contents left by adaptation,
       register contents after each reset, quiet and the window closed until
       the initial taps are written
   * - ``reset_crossing``
     - ``reg_rst_n`` in each ``clk`` cycle of a register write, ``rst_n``
       in each cycle of a tap window access
     - the outcome that the specification gives for each, by register
       reads and symbols
   * - ``forced``
     - ``CTRL.force`` with each mode, a forced restore under force, release
       of force, then the largest modulus, ``p_nom`` and step sizes
     - every symbol, the scale, dispersion, errors, outputs and FFE and DFE
       taps at their limits, saturated taps read through the window, level
       phases at the smallest gain and at a step offset of -1, the level
       INIT followed by an INIT at ``rde_limit`` 1, and the periodic
       SNAPSHOT ``snap_interval`` decisions into a LOCK that a forced
       restore out of an entry trial gave, with the snapshot words read
       on either side of it


Throughput figure
-----------------

The ``workload`` run prints ``FIGURE clocks_per_symbol N``, the mean number
of ``clk`` cycles between successive ``symbol_valid`` pulses in steady
state. Symbols are counted from 0 at the first one, and the steady state
runs from symbol 100 to the last symbol ``L``:

.. code-block:: none

   N = (E_L - E_100) / (L - 100)

It is printed with three decimals. A run with fewer than 102 symbols fails.
Sign-off records ``N`` as ``bench_clocks_per_symbol``, which must not exceed
6.0.


Acquisition and lock entry
--------------------------

The specification limits acquisition with the acquisition configuration of
the cases and ``rde_limit`` at its reset value: LOCK within 10,000 symbols
of reset at nominal level and at 6 dB below and 3 dB above it, and an MSE
below 16 a further 1,000 symbols on.
``workload`` (nominal, full rate), ``acquire_low`` (6 dB below, full rate)
and ``acquire_high`` (3 dB above, with idle slots) check both limits in the
bench, from the outputs alone, besides the comparison with the model. So do
the second segment of ``acquire_high`` (3 dB above at full rate, seed 507)
and the segments of ``loss_restore`` and ``loss_blind`` that change the
level in LOCK, up to their change. The second segment of ``acquire_low``
(the early ray channel at nominal level) is judged in the same way as a
listed miss, because the block does not acquire on that channel within the
nominal channel's limits, and is held to that channel's own limit: a symbol
in LOCK with ``status_mse`` below 16 within 300,000 symbols of reset
(``EARLY_RAY_WITHIN`` in the bench and the generator, which ends the
segment 200 symbols after that symbol). The generator asserts the same limits on the model in the first
segment of a case, so a case whose first acquisition misses them is not
written. In the later segments it asserts nothing, and a miss shows in
the bench run and in the model tests below (see Test cases).

A segment runs from a release of ``rst_n`` to the next core reset or the
end of the run. The bench numbers the symbols from 0 after each core reset.
``lock_symbols`` is the number of symbols from reset up to and including
the first with ``symbol_lock`` high, and must not exceed 10,000.
``settled_mse`` is ``status_mse`` on the symbol that comes 1,001 symbols
after that one, the MSE after the 1,000th further decision, and must be
below 16. A segment without a symbol in LOCK, or that ends before the
settled symbol, fails. The figures of a run's first segment are printed as
``FIGURE`` lines, those of later segments as plain lines, and sign-off
records those of ``workload`` as
``bench_lock_symbols`` and ``bench_settled_mse``. The figures below are
the model's for the committed cases of commit 74a4911 (``make cases``),
and the bench printed the same (``signoff run signoff/rudbeckia_eq.toml
--only lock,design,bench,coverage,mutants``, as ``make bench`` runs it),
where all twelve runs passed. Every LOCK comes ``trial_limit`` (512)
symbols after its entry trial starts.

.. list-table::
   :header-rows: 1

   * - Run
     - Segment
     - Input
     - ``lock_symbols``
     - ``settled_mse``
   * - ``workload``
     - 0
     - nominal, seed 13
     - 1,644
     - 8
   * - ``acquire_low``
     - 0
     - 6 dB below, seed 3
     - 1,734
     - 9
   * - ``acquire_low``
     - 1
     - early ray channel, nominal, seed 4
     - 78,851 (listed miss); LOCK with the MSE below 16 after 81,840
       symbols, within 300,000
     - not judged (listed miss)
   * - ``acquire_high``
     - 0
     - 3 dB above with idle slots, seed 3
     - 3,180
     - 7
   * - ``acquire_high``
     - 1
     - 3 dB above, seed 507
     - 3,861
     - 6
   * - ``acquire_high``
     - 2
     - 5 dB below, seed 2
     - 1,612
     - 8
   * - ``acquire_high``
     - 3
     - nominal, seed 5
     - 3,570
     - 8
   * - ``loss_restore``
     - 1
     - nominal, seed 1
     - 3,541
     - 8
   * - ``loss_restore``
     - 2
     - nominal, seed 3
     - 3,101
     - 8
   * - ``loss_blind``
     - 1
     - nominal, seed 1
     - 3,541
     - 8
   * - ``loss_blind``
     - 2
     - nominal, seed 4
     - 2,888
     - 7
   * - ``loss_blind``
     - 3
     - nominal, seed 267
     - 1,727
     - 7

In ``workload``, ``acquire_low``, ``acquire_high``, ``lock_dip``,
``loss_restore``, ``loss_blind``, ``rde_fade`` and ``jitter``,
``MSE_LEVELS`` keeps its reset value and neither freeze nor force is used.
There the bench follows the entry counter and the entry trial from the
outputs, because a symbol's ``status_mse`` and its previous symbol's mode
belong to the same decision. It counts the symbols in a row whose
``status_mse`` is below ``lock_enter`` (34) and whose previous symbol was
produced in RDE or in a restore trial. A symbol that follows one in RDE must
be in TRIAL exactly when the count has reached 64 (``16 * lock_hold``), and
one that follows a symbol of a restore trial must be in LOCK exactly then.
TRIAL entered from RDE is an entry trial: the bench counts its decisions and
those in a row with ``status_mse`` above ``unlock_level`` (34), and each
symbol after one of the trial must be in RDE once that run has reached
``unlock_count``, else in LOCK once the decisions have reached
``trial_limit``, else in TRIAL. ``unlock_count`` and ``trial_limit`` are the
case's (64 and 512, with 256 for ``trial_limit`` in segment 0 of
``loss_blind`` and 1,024 for ``unlock_count`` in segment 1 of
``rde_fade``). So an early and a late entry to the trial or to LOCK, and a
trial that should have failed, all fail the run.

``lock_dip`` gives clean input in RDE between two stretches of the echo
fade. In symbols 395 to 664 the bench requires ``symbol_lock`` low and the
mode at RDE, and a run of 8 to 63 symbols with ``status_mse`` below
``lock_enter``, and after them an entry trial and LOCK. It prints ``FIGURE dip_symbols N``,
the longest run in the window (30). The window is held in the bench and in
the generator, which asserts that the case keeps to it.

Each bench acquisition takes one seed of the source. The model test
``test_acquisition_by_input_level`` runs 16 seeds at each of the three
levels, the odd seeds with the idle slots of ``acquire_high``, and asserts
both limits on each. The spread over noise sequences comes from
``model/acquisition_spread.py``. It acquires with the acquisition
configuration and ``rde_limit`` at its reset value (``LEVEL_RANGE``), at
the full rate on the nominal channel, and prints the symbols to LOCK and
the worst settled MSE at each input level. It exits 1 and names the seeds
when an acquisition misses a limit. The figures below are from its run
on the model of commit 74a4911 (``python3 model/acquisition_spread.py
--workers 2``, seeds 0 to 2,999 at 6 dB below, nominal and 3 dB above),
which exited 0. Every figure includes the entry trial's 512 symbols. The
99th percentile is taken by nearest rank.

.. list-table::
   :header-rows: 1

   * - Input level
     - Seeds
     - ``lock_symbols`` min
     - median
     - 99th percentile
     - max
     - Worst ``settled_mse``
     - Misses
   * - 6 dB below
     - 3,000
     - 1,351
     - 2,221
     - 5,336
     - 8,400
     - 10
     - 0
   * - nominal
     - 3,000
     - 1,077
     - 2,204
     - 6,114
     - 8,718
     - 11
     - 0
   * - 3 dB above
     - 3,000
     - 1,379
     - 3,574
     - 7,346
     - 9,613
     - 11
     - 0

RDE takes longest at 3 dB above nominal, and the slowest noise sequences
there are rare, so ``test_acquisition_at_three_db_above_nominal`` runs
seeds 0 to 699 at that level and full rate, on up to twelve worker
processes, and lists every seed that misses either limit. A seed stops
after 10,000 symbols without LOCK. All 700 meet both limits on the model of
commit 74a4911. ``acquire_high`` replays seed 507 on the RTL, with a
``lock_symbols`` of 3,861.

The early ray channel is a listed miss against the nominal channel's
limits. At nominal level none of seeds 0 to 5 reaches LOCK within 10,000
symbols on it. ``test_acquisition_with_an_early_ray`` runs these seeds and
is marked as a strict expected failure (``xfail``). It therefore passes
while any seed misses a limit, and fails the model tests once every seed
meets both. The span is not the cause:
``test_the_span_can_equalize_the_early_ray`` computes the Wiener solution
of the feed-forward taps on this channel with the source's noise
(``model/mmse_bound.py``), and with its largest tap at the spike it leaves a
``STATUS.mse`` of 7.45 at three lanes and 6.75 at four, against a
``lock_enter`` of 34; the test fails when that bound is not below a quarter
of ``lock_enter``, as it did on a copy with an echo of 0.95 in place of
0.5. BLIND and RDE reach that solution slowly: on this channel the
pre-cursor taps grow over tens of thousands of symbols, whatever step the
configuration gives.

The specification therefore gives this channel its own limit, a symbol in
LOCK with the MSE below 16 within 300,000 symbols of reset, which an RDE
that keeps its taps when ``rde_limit`` runs out meets, now that DD enters
LOCK through an entry trial. ``test_early_ray_locks_within_its_limit`` runs
seeds 0 to 119 at three lanes and 0 to 47 at four and asserts it on each;
the seeds take in 42 and 52 at three lanes, which missed it on the model of
commit 8a21930, each after LOCKs entered with the MSE just below
``lock_enter`` were lost and the block acquired again from the spike. The
symbols to that first settled symbol were 55,408 to 153,923 at three lanes
(median 72,349; seed 42 73,786 and seed 52 146,126) and 40,730 to 61,731 at
four (median 48,329), from ``model/test_model.py``'s own
``early_ray_figures`` on those seeds (model run on commit 74a4911, not
kept). At three lanes 10 of the 120 lost one LOCK before that symbol and
reached it after a restore. On the model of release 1.2, whose RDE started
again from the spike whenever ``rde_limit`` ran out, no seed reached LOCK
within the limit. ``acquire_low`` replays seed 4 on the RTL,
where the bench prints the nominal limit's miss as ``LISTED MISS`` and
holds the segment to the channel's own limit; with that limit lowered to
70,000 on a copy of the bench, the run failed with ``first symbol in LOCK
with the MSE below 16 is symbol 81839, not within 70000 symbols of reset``.
The table below gives the runs of the model tests that run many.

.. list-table::
   :header-rows: 1

   * - Model test
     - Runs
   * - ``test_acquisition_at_three_db_above_nominal``
     - 700
   * - ``test_acquisition_with_an_early_ray``
     - 6
   * - ``test_early_ray_locks_within_its_limit``
     - 168
   * - ``test_first_lock_after_a_deep_fade_with_restore_clear``
     - 600
   * - ``test_a_change_of_level_that_dd_follows_keeps_lock``
     - 144


The model tests also hold the level phase and the lock entry to the
specification directly: the sum, the gain and the spike of one phase and
the step of every later update (``test_level_phase_sets_the_spike``), the
clips of the gain and the step offset table (``test_level_gain_clips``), a
run of 63 symbols below ``lock_enter`` that starts no entry trial and one of
64 that does with a snapshot, the trial's failure on ``unlock_count``
symbols above ``unlock_level`` back to RDE with a RESTORE and no loss
counted, and LOCK with a snapshot pending on its ``trial_limit``-th symbol
(``test_lock_entry_needs_a_run_of_symbols``), and the restarts of a
phase by freeze, force and ``rde_limit`` in BLIND
(``test_level_phase_restarts``). Each was seen to fail on a copy of the
model with one rule broken: the level INIT not loading the gain failed the
first and most acquisition tests, an entry counter that always qualifies
failed the lock entry test, and a force that marks no restart or a BLIND
without ``rde_limit`` failed the restart test.


Return to LOCK after a change of level
--------------------------------------

Loss of lock restores the last-locked taps or falls back to blind
acquisition with a new measurement of the input level (see the
specification, Transitions). A change of input level in LOCK within the
level range must therefore end in LOCK at the new level, with the
acquisition limits of the specification (see Input level) applied from the
change. The segments that check it start from reset on the nominal channel
with the acquisition configuration, and change the level
``CHANGE_AFTER_LOCK`` (1,500) symbols after their first symbol in LOCK,
when the settled MSE has been judged and a snapshot has been taken. The level
then steps 3 dB down for good, or the deep fade (8 dB down) lasts 400
symbols and the nominal channel returns.

The return to LOCK is counted from the last change, the step or the end
of the fade, and its limit is the sum below (``RELOCK_WITHIN`` and
``RELOCK_AFTER_FADE`` in the generator, derived there from
``LEVEL_RANGE``). A loss inside the fade starts a level phase that
measures the faded input. The fade can end while that phase runs, and the
level watch sees the new level at the latest in the second of its blocks
that end after the fade, when a new level phase measures it, so the limit
after the fade adds two level phases and two watch blocks. The settled MSE
is then judged 1,000 symbols later, as after an acquisition.

.. list-table::
   :header-rows: 1

   * - Term
     - After the step
     - After the fade
   * - the change reaches the block one source block late
     - 16
     - 16
   * - the MSE average rises in four of its time constants
     - 256
     - 256
   * - ``unlock_count``
     - 64
     - 64
   * - a restore trial that runs out (``trial_limit``)
     - 512
     - 512
   * - a level phase that measures the faded input
     - 0
     - 80
   * - the level watch, until the second of its blocks after the fade
     - 0
     - 512
   * - a level phase that measures the input after the fade
     - 0
     - 80
   * - a new acquisition
     - 10,000
     - 10,000
   * - limit
     - 10,848 (``RELOCK_WITHIN``)
     - 11,520 (``RELOCK_AFTER_FADE``)

In each segment after the change the bench requires:

- every symbol in LOCK from the first up to the change,
- a symbol not in LOCK after the change (a loss of lock),
- a later symbol in LOCK, and 1,001 symbols after it a symbol in LOCK with
  ``status_mse`` below 16.

The generator ends the segment once that settled symbol has been produced,
or at the limit after the last change when no loss or no return has come
by then, so the bench holds the limit by requiring the settled symbol
inside the segment. ``CHANGE_AFTER_LOCK`` is held in the bench and in the
generator. The ``STATUS`` and ``EVENTS`` reads at the end of each segment
compare the loss count with the model. The bench printed the change, the
loss, the return and the MSE below, with symbols numbered from the
segment's reset. The loss is the first symbol not in LOCK, and the return
the first in LOCK again. The fade ends 400 symbols after it starts.

.. list-table::
   :header-rows: 1

   * - Run, segment
     - Change
     - Loss
     - LOCK again
     - From the last change
     - Limit
     - MSE 1,000 symbols on
   * - ``loss_restore``, 1 (3 dB step, ``CTRL.restore`` = 1)
     - 5040
     - 5227
     - 10189
     - 5,149
     - 10,848
     - 7
   * - ``loss_restore``, 2 (deep fade, ``CTRL.restore`` = 1)
     - 4600 to 5000
     - 4831
     - 5097
     - 97
     - 11,520
     - 7
   * - ``loss_blind``, 1 (deep fade, ``CTRL.restore`` = 0, seed 1)
     - 5040 to 5440
     - 5210
     - 8998
     - 3,558
     - 11,520
     - 9
   * - ``loss_blind``, 2 (deep fade, ``CTRL.restore`` = 0, seed 4)
     - 4387 to 4787
     - 4561
     - 7940
     - 3,153
     - 11,520
     - 8
   * - ``loss_blind``, 3 (deep fade, ``CTRL.restore`` = 0, seed 267)
     - 3226 to 3626
     - 3368
     - 10572
     - 6,946
     - 11,520
     - 8

In each ``loss_blind`` segment the loss falls inside the fade, so its level
phase measures the faded input and sets ``g`` to 512. The level watch then
sees the input after the fade and a second level phase measures it, before
RDE is entered. On the model of release 1.2, seed 4 reached LOCK 15,950
symbols after the fade with ``g`` at 512 and an MSE of 23 1,000 symbols on
(model run, not kept). On the RTL of release
1.2, with cases written by its own model, the bench failed all three
segments (``loss of lock at symbol 4689, and no symbol in LOCK up to symbol
16450`` in segment 1, and likewise in segments 2 and 3), because that design
measured again only once ``rde_limit`` had run out.

``test_return_to_lock_after_a_change_of_level`` asserts the same rules on
the model, with ``RELOCK_WITHIN`` and ``RELOCK_AFTER_FADE`` explicit, and
also the loss count in ``EVENTS`` and the action of the decision that
leaves LOCK (RESTORE with ``CTRL.restore`` set, INIT with it clear). It
runs the 3 dB step with seeds 0, 1 and 3 and ``CTRL.restore`` = 1 and with
seed 1 and ``CTRL.restore`` = 0, and the deep fade with seed 3 and
``CTRL.restore`` = 1 and with seed 1 and ``CTRL.restore`` = 0, together in
about 11 s. The RTL segments are the 3 dB step with seed 1 and the deep
fade with seed 3 in ``loss_restore`` (``CTRL.restore`` = 1), and the deep
fade with seeds 1, 4 and 267 in ``loss_blind`` (``CTRL.restore`` = 0).

``test_first_lock_after_a_deep_fade_with_restore_clear`` runs the deep fade
with ``CTRL.restore`` = 0 on seeds 0 to 299, at three and at four lanes, and
asserts on each the loss, a return within ``RELOCK_AFTER_FADE``, every
symbol in LOCK from the first in LOCK again to the one 1,001 symbols later,
and there an MSE below 16. Every seed passes at both lane counts, with no
expected failure. On the model of commit 8a21930 seed 207 failed at four
lanes: the LOCK entered at symbol 10313 of its segment, with the MSE just
below ``lock_enter``, was lost 112 symbols later and the block acquired
again from the spike (design review L15); on the model of commit 74a4911
its loss comes at symbol 5120 and LOCK again 7,657 symbols after the fade,
with an MSE of 8 1,000 symbols on (model run, not kept). With the level
follow and the entry trial but without the averages set back at an INIT,
seeds 88 and 150 failed at four lanes, RDE staying near an MSE of 40 for
over 10,000 symbols (design review L16). On the model of release 1.2 the
test failed at both lane counts and on every seed: no return came within
11,520 symbols of the end of the fade, because that design measured the
level again only when ``rde_limit`` ran out.


Changes of level that DD follows
--------------------------------

A change of level in LOCK that DD follows must keep LOCK, and the MSE at the
new level must meet the bounds of the specification (Modes and adaptation):
at up to 0.5 dB per 1,000 symbols inside the acquisition range, no symbol
leaves LOCK and no loss is declared, and 1,000 symbols after the change the
MSE is below 16 after a fall or a rise of up to 3 dB, and below 24 after a
rise of up to 6 dB that ends at most 1 dB above nominal (``FOLLOW_RATE_DB``,
``FOLLOWED_RISE_DB``, ``RISE_DB``, ``RISE_TOP_DB`` and ``RISE_MSE`` in the
generator). ``level_ramp`` in the generator changes the level
``CHANGE_AFTER_LOCK`` symbols after the first in LOCK, in equal steps every
source block of 16 symbols, and ends 1,001 symbols after the change.

``test_a_change_of_level_that_dd_follows_keeps_lock`` runs nine changes,
each at three and at four lanes, on seeds 0 to 3 and with ``CTRL.restore``
set and clear: falls of 3.5 dB over 7,000 symbols, 4.5 dB over 20,000 and
5.5 dB over 40,000 from nominal and of 9 dB over 18,000 from 3 dB above,
and rises of 3 dB over 6,000 from 6 dB below, of 3.5 dB over 7,000, 4.5 dB
over 20,000 and 5.5 dB over 11,000 from 5 dB below, and of 6 dB over 40,000
from 6 dB below. It asserts that no symbol from the first in LOCK to the
settled one leaves LOCK, that no loss is counted, and the bound on the
settled MSE. All 144 runs pass. On the model of commit 8a21930 16 of the 18
runs of seed 0 at three lanes failed it, with up to 70 losses in one run
(proof run, not kept).

In the bench, segments 2 and 3 of ``acquire_high`` replay a rise of 5.5 dB
from 5 dB below nominal over 12,000 symbols with ``CTRL.restore`` set and a
fall of 4.5 dB from nominal over 10,000 with it clear. The bench requires
every symbol in LOCK from the segment's first in LOCK to its end, and the
segment's last ``status_mse`` below 24 after the rise and 16 after the fall.
It printed 17 and 5; with the bound after the rise lowered to 16 on a copy
of the bench, the run failed with ``segment 2: MSE 17 at symbol 16133, the
segment's last, after a change of level that DD follows, not below 16``.
Faster changes are losses: at 1.1 dB per 1,000 symbols (5.5 dB over 5,000
from 5 dB below) every one of seeds 0 to 5 lost lock at both lane counts
(model run, not kept), and the block then returns to LOCK as after a step.


Scan shift simulation
---------------------

``scripts/scan_shift_sim.py`` checks the scan chains of a gate-level netlist
of any stage after stitching. It first traces each chain in the netlist,
from ``scan_in[i]`` through the ``SCD`` pin and the ``Q`` output of each
scan flop to ``scan_out[i]``. Buffers, delay cells and inverters on the way
are followed, so repair and hold buffers do not break a chain. The trace
fails when a chain breaks, forks into a second ``SCD`` pin, reaches another
chain's ``scan_out`` or a flop of another chain, or when a flop is left
without scan or on no chain. Chains 0 to 6 must be clocked from ``clk``
alone and chain 7 from ``clk_reg`` alone, through buffers and clock gates.

The netlist is then simulated in Icarus with the kit's cell models and the
SRAM behavioural model. ``test_mode`` and ``scan_enable`` are high, both
resets are inactive, and both clock pins are driven in phase with a 40 ns
period, as a tester drives them in shift mode. A pseudo-random bit stream
(``--seed``, 1 by default) is shifted into all eight chains at once for the
longest chain's length plus 100 cycles. Each ``scan_out`` must give its
stream back exactly, delayed by the traced length of its chain, and no other
delay may match. A chain that is broken, misordered, stopped or shorter in
simulation than in the trace therefore fails.

The kit's flop models give ``Q`` no delay. A flop behind a deeper clock tree
or a clock gate then sees its clock edge a few delta cycles after its
predecessor's ``Q`` has changed, and a chain loses a bit. The script
therefore simulates a copy of the cell models, written to its work folder,
in which ``Q`` and ``Q_N`` have a delay of 0.1 ns.

``make scan_sim`` writes the netlist of ``6_final.odb`` to
``build/scan_sim/VARIANT`` and runs the check on it. ``SCAN_STAGE`` selects another stage, for example
``make scan_sim SCAN_STAGE=3_6_place_repair_timing``, and
``python3 scripts/scan_shift_sim.py NETLIST`` checks any netlist file. The
last line is ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``, and the exit code
follows it.

.. list-table:: Runs on the placed design
   :header-rows: 1

   * - Stage
     - Cells
     - Chain lengths 0 to 7
     - Time
   * - ``3_3_place_gp``
     - 77,422
     - 799, 799, 800, 800, 799, 799, 800, 282
     - 65 s
   * - ``3_6_place_repair_timing``
     - 77,957
     - 799, 799, 800, 800, 799, 799, 800, 282
     - 56 s

Stages after clock tree synthesis have not been run, because the flow ends
at placement.


Reset X check
-------------

``scripts/reset_xcheck.sh`` runs a short four-state simulation of the RTL in
Icarus (``tb/reset_xcheck_tb.sv``). The files are those of the design
description, with the kit's model of the clock gate cell and the SRAM
behavioural model. Nothing has an initial value, so every flop, latch and
SRAM word starts unknown. Both resets are low from the start for their
minimum lengths (three ``clk`` cycles and three ``clk_reg`` cycles) while
both clocks run. Every input is idle: valids low, ``s_axi_bready`` and
``s_axi_rready`` high, ``test_mode`` and ``scan_enable`` low.

At every falling edge of ``clk`` the control outputs must be 0 or 1. The
core's outputs are checked from ``clk`` edge 2, where its reset has acted,
and the register bank's from ``clk`` edge 4 (``clk_reg`` edge 2). Both are
checked up to edge 209, about 200 cycles after the later release.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked
   * - ``symbol_valid``, ``symbol_mode``, ``symbol_lock``
     - always
   * - ``status_lock``, ``status_mode``, ``status_mse``
     - always
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_bresp``, ``s_axi_rresp``
     - always
   * - ``symbol_soft_i``, ``symbol_soft_q``, ``symbol_hard_i``,
       ``symbol_hard_q``
     - while ``symbol_valid`` is high, because the specification gives no
       value between symbols after reset
   * - ``s_axi_rdata``
     - while ``s_axi_rvalid`` is high, as AXI defines it
   * - ``scan_out``
     - never, because it is constant in the RTL and carries the last flop
       of each chain in a netlist, which has a meaning only in scan shift

``make xcheck`` runs it. Its last line is ``RESET XCHECK PASS`` or
``RESET XCHECK FAIL`` with the first unknown outputs listed, and the exit
code follows it. Arguments of the script go to the simulation:
``+core_reset_cycles=N`` and ``+reg_reset_cycles=N`` change the reset
lengths, and 0 holds that reset inactive. Icarus reports ``sorry: constant
selects in always_* processes are not fully supported`` for some
processes. It makes each of them sensitive to the whole vector, which adds
evaluations and changes no value.


Pin comparison
--------------

``scripts/compare_pins.py`` reads the signal pins of the two revisions'
final DEFs and assigns each to the edge that it touches. It fails where a
west, east or south pin differs in position, size or layer, where a north
pin has another x position or layer or is off the reduced north edge, where
the north pins are in another order, where a pin is in one revision only,
where a base west or east pin reaches above the reduced die, and where a
file has no die area, no signal pin or a line in its PINS section that it
cannot read. Supply pins are not compared, because the TopMetal1 stripes
follow the height of the core. ``make compare_pins OUTLINE=reduced`` runs it
on the base outline's fourth ECO round and the reduced outline's fifth, and
``make signoff OUTLINE=reduced`` ends with it.

``scripts/test_compare_pins.py`` (``make script_tests``, part of ``make
test``) gives it small DEFs: a pair with kept pins passes, and a moved west
pin, a south pin on another layer, a north pin with another x, a north pin
below the edge, two north pins swapped, a missing pin, a base west pin in
the strip and a file without units or die area each fail.

Strict antenna check
--------------------

The kit's antenna deck, which the sign-off command runs, counts a gate as
protected wherever a contacted diffusion of over 0.16 um2 lies on its net,
a driver's too, even where only a metal above the one being judged joins
it. It therefore passes nets whose lower metals are etched while the gate
is still alone: the nets into the SRAMs, whose abstract carries no antenna
areas, and the nets from the block's input pins, whose drivers lie outside
the block. ``scripts/antenna_strict.sh`` writes a stricter copy of the
kit's deck into its work folder at run time (three edits, each checked to
have taken), in which a diffusion protects a gate only once the layers
judged so far join it, and runs it on a GDS with KLayout on one thread.
``scripts/antenna_report.py`` judges the report: a gate over the rule's
cumulative ratio of 200 without a diode (Ant.b) is listed, and passes up
to 220, the allowance that the sign-off command's closing notes for this
kit give under the stricter deck; a ratio above it, any other rule, a
report without the Ant.b rules, and any value or file that it cannot read
fail. The last line is ``ANTENNA STRICT PASS`` or ``ANTENNA STRICT FAIL``.

``make antenna_strict FLOW_VARIANT=...`` runs it on the variant's
``6_final.gds`` (about 25 minutes), and ``make signoff`` runs it on the
signed-off variant. ``scripts/test_antenna_report.py`` (``make
script_tests``) gives the judge small reports: a clean one and one within
the allowance pass, and a ratio over it, another rule, a missing or
unreadable value, a report without the rules, a missing file and a broken
one fail. It also runs the whole check on a layout written by
``scripts/antenna_bad_gds.py``, one of the kit's inverters with 400 um of
Metal1 on its input, which fails at a ratio of 331.5.

Coverage
--------

Sign-off measures the line and branch coverage of the RTL over all runs
together, and counts each module once, however many instances it has. It
requires 90% of the lines and 90% of the branches. The figures below are
those of the RTL freeze of commit fb8f47b on the committed cases, from ``make bench`` (``signoff run
signoff/rudbeckia_eq.toml --only lock,design,bench,coverage,mutants``) on
that commit's tree.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Figure
   * - lines
     - 1384 of 1388
     - 99.7%
   * - branches
     - 560 of 567
     - 98.8%

Two places are excluded in the sign-off configuration, because only
``test_mode`` high reaches them, and the interface specification requires it
low in functional operation. They are the synchronizer bypass of
``eq_reset_sync`` and, in ``eq_reg_bank``, a clock of the configuration
registers with neither a write nor a reset, which their clock gate gives only
through its test enable.

The branches left uncovered are the saturation of the unlock, trial, RDE and
snapshot counters at 65535 and of the entry counter at 255, and the two
clips of the step shift with the level's offset (below 0 and above 31),
whose lines are the four lines left uncovered. A counter at 65535 needs
65,535 symbols in one mode, about 393,000 ``clk`` cycles, and the longest
stays in one mode in any run are the RDEs of the early ray segment of
``acquire_low``, which return to BLIND at ``rde_limit`` after 16,384
symbols. The entry counter cannot reach 255,
because the entry trial starts at ``16 * lock_hold``, 240 at most. The step clips are
held by the model's tests only. The INIT that ends a BLIND which has run
out of ``rde_limit`` is reached by the ``rde_limit`` 1 stretch of
``forced``. The early ray segment of ``acquire_low`` carries the symbol
count (register ``SYMBOLS``) into its upper half, from the register
``symbols_low_full`` in ``eq_events``, and reads ``SYMBOLS`` at its end,
with its upper half set, which the bench compares with the model.


Mutants
-------

In the same ``make bench`` run the mutant check caught 29 of 30 mutants,
three more being proved equivalent, and all 20 control mutants, four more
being proved equivalent. The
one survivor of the mutant check inverts ``force_copy`` in
``eq_mode_ctrl``, and no input sequence can show it. Yosys reads the
register as a flop whose hold path is a multiplexer fed from its own output.
The mutant inverts that output for every reader, the hold path included, so
the flop toggles at every edge where ``symbol_valid`` is low. The copy of
symbol ``n`` is taken at ``E_n + 1`` and is read only by the decision of
symbol ``n``, which is registered at ``E_n + 5`` under ``stat_valid``. The
flop toggles at the three edges in between, so it then holds the inverse of
the copied bit, and its inverted output gives the decision the copied bit
itself. Symbols are at least six clocks apart, because ``symbol_valid``
follows the free-running phase counters of the lanes, so no later copy falls
inside that window. A core reset clears ``stat_valid`` and the stages before
it, so a decision always follows its copy by exactly four clocks. A write of
``CTRL.force`` placed on the edge that decides a copy does not show it
either, because the mutant still loads the copy at ``E_n + 1`` and differs
only in the clocks between a copy and the next one.

The mutated netlist was simulated with and without the mutant in the eleven
runs other than ``lock_dip``, and every output of the top was the same in
every clock. In every cycle with ``stat_valid`` high the inverted register equalled the copied
bit, while in the other cycles it differed in about 60% of them. The
check's own proof stops after 8 time frames, far fewer than the clocks
from reset to the first decision, so it reports the mutant as a survivor
and not as proved. All twelve runs pass with the mutant in place.

A mutant that loads the copy of ``lock_hold`` at every edge but ``E_n + 1``
gives symbol ``n`` the value from before edge ``E_n``, so it differs from
the specified copy only when ``MSE_LEVELS`` is written at exactly ``E_n``.
``registers`` makes that write in RDE, 33 decisions into a run below
``lock_enter``, and lowers ``lock_hold`` from 4 to 1. The model starts the
entry trial at symbol ``n``, and the mutant one symbol later, which the
symbol comparison catches.


Not checked
-----------

- Internal signals, because the bench does not look inside the design. The
  pipeline edges of the specification are checked only where they reach a
  port or the model's symbols.
- The values on the symbol outputs while the core is in reset, which the
  specification does not give. Only ``symbol_valid`` is checked there.
- The saturation of the mode controller's counters at 65535, and the carry
  into the upper half of the symbol count (see Coverage).
- ``scan_out``, and operation with ``test_mode`` or ``scan_enable`` high.
  Both are held low. Scan shift is simulated by its own project check.
- X and Z under Verilator, which is two-state. The check has effect only in
  a four-state simulation of the bench. The reset X check covers the
  ports after reset in Icarus.
- Symbols in stretches of a case whose exact cycles the model cannot know
  (after polling, for example). The generator restarts the comparison after
  a reset there, or checks only the register outcome.
- The acquisition limits on the RTL with more seeds of the source than the
  runs take (three at nominal, two at 3 dB above and one at 6 dB below), in
  the model tests with more than 16 seeds at nominal and 6 dB below, and at
  input levels between the three that are run (see Acquisition and lock
  entry). The spread script covers more seeds in the model, outside the
  tests.
- The return to LOCK after changes of level other than a 3 dB step down
  and the deep fade, and after a change in any mode but LOCK. Changes of
  level that DD follows are run in LOCK only, on the nominal channel and at
  up to 0.5 dB per 1,000 symbols; a change during an entry or a restore
  trial is not run.
- The MSE at the new level after a rise of more than 6 dB, or one that ends
  more than 1 dB above nominal, which the specification does not bound.
- The entry trial rule and the followed changes of level with other values
  of ``trial_limit``, ``unlock_count`` and the step sizes than the cases'.
- The lock entry rule without the model in runs that freeze, force a mode
  or write ``MSE_LEVELS``, and ``lock_hold`` at values other than 4. There
  the model comparison alone checks it.
- A level phase that measures a power of 0, which needs an input of zeros
  for 64 symbols.
- A ``STATUS`` read or a window access executed at ``C + 2`` or ``C + 4``
  after the write that sets freeze at ``C``, because the testbench presents
  an operation only after the one before it has completed (a read and a
  write given the same cycle aside). The model tests check every edge from
  ``C``.
