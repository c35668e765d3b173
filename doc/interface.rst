Rudbeckia-EQ interface
======================

This document gives what is seen at the block's ports and registers. Edge
numbers (``P_n``, ``E_n``, edge 0) are those of the specification.


Ports
-----

Every input and output is registered at the block boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - south, mid-span
     -
     - core clock, 7.0 ns
   * - ``rst_n``
     - in
     - 1
     - south, mid-span
     - ``clk``
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     - south, east region
     -
     - register clock, ``clk`` divided by two, rising edges aligned
   * - ``reg_rst_n``
     - in
     - 1
     - south, east region
     - ``clk_reg``
     - register bank reset, active low
   * - ``sample_valid``
     - in
     - 1
     - west
     - ``clk``
     - a sample is presented
   * - ``sample_i``, ``sample_q``
     - in
     - 10 each
     - west
     - ``clk``
     - T/2-spaced complex sample
   * - ``symbol_valid``
     - out
     - 1
     - east
     - ``clk``
     - high for one clock after each ``E_n``
   * - ``symbol_soft_i``, ``symbol_soft_q``
     - out
     - 12 each
     - east
     - ``clk``
     - soft symbol ``y(n)``
   * - ``symbol_hard_i``, ``symbol_hard_q``
     - out
     - 5 each
     - east
     - ``clk``
     - decision code ``h``, level ``2h + 1``
   * - ``symbol_mode``
     - out
     - 2
     - east
     - ``clk``
     - mode in which ``y(n)`` was produced
   * - ``symbol_lock``
     - out
     - 1
     - east
     - ``clk``
     - ``symbol_mode`` is LOCK
   * - ``status_lock``
     - out
     - 1
     - north
     - ``clk``
     - mode is LOCK
   * - ``status_mode``
     - out
     - 2
     - north
     - ``clk``
     - current mode
   * - ``status_mse``
     - out
     - 12
     - north
     - ``clk``
     - current MSE average
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - south
     - ``clk_reg``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - south
     - ``clk_reg``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - south
     - ``clk_reg``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - south
     - ``clk_reg``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - south
     - ``clk_reg``
     - read data channel
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - test mode: reset synchronizers bypassed, clock gates enabled, SRAM
       memory enables low
   * - ``scan_enable``
     - in
     - 1
     - south
     -
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - shift clock
     - scan chains, seven on ``clk`` and one on ``clk_reg``

``test_mode`` and ``scan_enable`` must be low in functional operation.
``scan_out`` is low until the chains are inserted.

.. list-table:: Port timing in functional mode
   :header-rows: 1

   * - Interface
     - Budget
   * - ``sample_*``
     - input delay 2.8 ns on ``clk``
   * - ``symbol_*``
     - output delay 3.15 ns on ``clk``
   * - ``status_*``
     - output delay 3.5 ns on ``clk``
   * - ``s_axi_*``
     - input and output delay 7.0 ns on ``clk_reg``
   * - scan ports
     - 10 ns in and out on the 40 ns shift clock (``shift`` mode)


AXI4-Lite
---------

The slave has 32-bit data and a 12-bit byte address, and accepts one
outstanding transfer per channel. Bits [1:0] of an address are ignored.
``AWPROT`` and ``ARPROT`` are not provided.

A write address and its data may arrive in either order or together. Each is
taken when its ``valid`` and ``ready`` are high at a ``clk_reg`` edge, and
``ready`` stays low on that channel until the response has been accepted. A
read address is taken in the same way, and ``arready`` stays low until the
read data has been accepted. When a read and a write become ready to execute
at the same ``clk_reg`` edge, the read is executed first. A read of a
register that the write changes therefore returns the old value.

While idle, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
high. A write whose address and data have both been taken by ``clk_reg`` edge
``r`` is executed at edge ``r + 1``, where an ordinary register takes its new
value and ``bvalid`` rises. A read taken at edge ``r`` is executed at edge
``r + 1``, where ``rdata`` and ``rvalid`` are registered. A tap window access
is executed at edge ``r + 1`` in the same way, where the register bank passes
it to the core, unless another window access is still waiting for its
response or a window read is executed at the same edge. It is then executed
at the ``clk_reg`` edge after the one that raises that access's response.
The core judges a window access by quiet at its executing edge, as a
``STATUS`` read executed there sees it (see the specification, Freeze and
the tap window), and its response is raised after the SRAM access has been
made (at most 16 ``clk`` cycles). The register bank stops its clock between
transfers.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - mapped register, any ``wstrb``
     - OKAY, the bytes whose strobe is set are written
   * - write to a read-only register or to ``CMD`` with no strobe on byte 0
     - OKAY, no effect
   * - tap window while quiet, ``wstrb = 4'hF`` for writes
     - OKAY
   * - tap window while not quiet, or during core reset
     - SLVERR, no effect, read data 0
   * - tap window write with ``wstrb`` other than ``4'hF``
     - SLVERR, no effect, answered at ``r + 1``, without waiting for another
       window access
   * - unmapped address
     - DECERR, no effect, read data 0


Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``freeze``, [1] ``force``, [3:2] ``force_mode``, [4] ``restore``
     - 0x10
     - freeze adaptation, force a mode, loss policy (1 restores the snapshot,
       0 falls back to BLIND)
   * - 0x004
     - ``CMD``
     - WO, reads 0
     - [0] ``clear``, [1] ``restore``
     - 0
     - writing 1 gives a one-clock pulse in the ``clk`` domain: clear the
       sticky bits and counters, or request a forced restore
   * - 0x008
     - ``STEP``
     - RW
     - [4:0] ``mu_cma``, [12:8] ``mu_rde``, [20:16] ``mu_dd``,
       [28:24] ``mu_dfe``
     - 0x080B0C10
     - step-size shifts
   * - 0x00C
     - ``DISP``
     - RW
     - [15:0] ``rde_enter``, [31:16] ``rde_exit``
     - 0x1000_07D0
     - dispersion thresholds: enter RDE below, leave RDE above
   * - 0x010
     - ``MSE_LEVELS``
     - RW
     - [11:0] ``lock_enter``, [15:12] ``lock_hold``, [27:16] ``unlock_level``
     - 0x0022_4022
     - MSE thresholds: an entry trial of DD below ``lock_enter`` for
       ``16 * lock_hold`` symbols in a row, count towards loss above
       ``unlock_level``
   * - 0x014
     - ``COUNTS``
     - RW
     - [15:0] ``unlock_count``, [31:16] ``trial_limit``
     - 0x0200_0100
     - symbols above ``unlock_level`` before loss of lock or the end of an
       entry trial, symbols of an entry trial before LOCK and allowed for a
       restore trial
   * - 0x018
     - ``LIMITS``
     - RW
     - [15:0] ``rde_limit``, [31:16] ``snap_interval``
     - 0x1000_4000
     - symbols allowed in BLIND after a level phase and in RDE, symbols
       between snapshot refreshes
   * - 0x01C
     - ``MODULUS``
     - RW
     - [15:0] ``modulus``, [31:16] ``p_nom``
     - 0x0AA8_0EE8
     - CMA constant (3816) and nominal output power (2728)
   * - 0x020
     - ``STATUS``
     - RO
     - [1:0] mode, [2] lock, [3] quiet, [4] snapshot valid,
       [5] overflow (sticky), [6] restore rejected (sticky), [7] core ready
     - 0
     - core ready is low while the core is in reset
   * - 0x024
     - ``MSE``
     - RO
     - [11:0] ``mse``, [25:16] ``scale``
     - 0x0100_0FFF
     -
   * - 0x028
     - ``MEASURE``
     - RO
     - [15:0] ``disp``, [31:16] power ``P``
     -
     -
   * - 0x02C
     - ``SYMBOLS``
     - RO
     - [31:0]
     - 0
     - symbols since reset or clear, wrapping
   * - 0x030
     - ``EVENTS``
     - RO
     - [15:0] losses of lock, [31:16] dropped samples
     - 0
     - saturating counters
   * - 0x034
     - ``PARAM``
     - RO
     - [3:0] ``LANES``, [15:8] FFE taps, [23:16] DFE taps
     -
     -
   * - 0x400 + 4k
     - ``TAP[k]``
     - RW, window
     - [15:0] I, [31:16] Q
     -
     - live FFE tap ``k``, ``0 <= k < 6 * LANES``
   * - 0x500 + 4k
     - ``SNAP[k]``
     - RW, window
     - as ``TAP``
     -
     - snapshot of FFE tap ``k``
   * - 0x600 + 4(k - 1)
     - ``DFE[k]``
     - RW, window
     - as ``TAP``
     -
     - DFE tap ``b_k``, ``1 <= k <= 8``
   * - 0x640 + 4(k - 1)
     - ``DFE_SNAP[k]``
     - RW, window
     - as ``TAP``
     -
     - snapshot of ``b_k``

Bits not listed read 0 and ignore writes.

A status register is read as the level held in the ``clk`` domain just
before the ``clk_reg`` edge that executes the read. The mode, MSE, scale,
dispersion and power of symbol ``n`` are held from edge ``E_n + 6``, as are
the snapshot valid bit, ``restore_rejected`` and the loss counter.
``SYMBOLS`` counts symbol ``n`` at ``E_n + 1``, and a sample captured at
edge ``c`` that is dropped sets the overflow bit and is counted at ``c + 2``.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - tap window access before quiet
     - SLVERR, no effect. Software sets ``freeze`` and polls ``quiet``.
   * - tap window write against an update, copy, restore or initial taps
     - cannot occur: quiet waits for the last write of every admitted error
       or action and, after reset, of the initial taps, also when ``rst_n``
       is released with ``freeze`` set, and freeze admits no new one
   * - ``STATUS`` read and tap window access executed at the same edge
     - both see the same quiet
   * - forced restore while frozen, forced or without a valid snapshot
     - rejected, ``restore_rejected`` set
   * - loss of lock during freeze
     - cannot occur: freeze holds the mode and the counters and starts no tap
       action, so taps loaded through the window are used after release,
       except in a level phase
   * - freeze during a level phase
     - the phase starts again with an INIT on release, so taps loaded
       through the window during the phase are replaced by the measurement
       spike
   * - a forced restore that is taken, or ``CTRL.force``, at the symbol
       whose decision would end a level phase
     - the restore or the force decides, the phase ends, and ``g`` keeps its
       value
   * - ``CTRL.force`` released in BLIND
     - INIT and a new level phase, so the level is measured again
   * - clear of a sticky bit in the clock in which the event occurs
     - the event wins, the bit stays set and the counter shows 1
   * - read and write ready at the same edge
     - the read is executed first
   * - write to ``CTRL`` that releases freeze while a window read is ready
     - the read is executed first and completes normally
   * - any access while ``rst_n`` alone is asserted
     - ordinary registers complete normally, the tap window returns SLVERR,
       status reads give reset values with core ready low
   * - tap window access not yet answered when ``rst_n`` takes effect
     - SLVERR, read data 0, and a write may already have been made. A
       snapshot word keeps such a write through the reset.
   * - ``reg_rst_n`` alone while the core runs
     - configuration returns to its reset values, which the core uses from
       the next ``clk`` edge; taps, mode and statistics are kept
   * - ``CMD.clear`` and ``CMD.restore`` in one write
     - both act in the same clock
