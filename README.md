# Rudbeckia-EQ

Rudbeckia-EQ is the adaptive equalizer for one polarization of a 1024-QAM
microwave backhaul modem. It filters T/2-spaced complex samples with an
18-tap fractionally spaced feed-forward equalizer in three lanes and an
8-tap decision-feedback equalizer, and delivers one equalized symbol every
six clocks (23.8 Mbaud at 142.857 MHz). It acquires blind with
constant-modulus error, moves to radius-directed error as the eye opens, and
switches to decision-directed adaptation with the feedback section engaged
after lock. Loss of lock restores the last-locked taps or falls back to blind
acquisition. An AXI4-Lite register bank configures and observes the block.
It is implemented flat in IHP SG13G2 with six two-port 256x32 SRAMs.

![placed layout](runs/layout.png)

**Status: not signed off.** The RTL, the reference model, the testbench and
the flow through placement are in place. Clock tree, routing, GDS and the
full sign-off run are not done yet. The open items are listed in
`signoff/pending` and `tb/pending`, and below.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core clock | 7.0 ns at slow, 1.08 V, 125 C, with OCV | see below | |
| throughput | one symbol every 6 clocks | | bench `workload` |
| cells | about 33,000 placed | | |
| utilization | 50% (cells and macros over core) | | |
| outline | 4:1, east-west | | |
| IR drop | 3% per rail | not measured | |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification, physical design |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tb/` | self-checking testbench |
| `tests/cases/` | generated test cases (stimulus, register operations, expected symbols) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings and Tcl scripts by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and open items |
| `runs/` | run table and run records |

## Tools

The project needs `signoff`, the sign-off command, together with OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator, KLayout and the IHP SG13G2 PDK.
`build/` is created by the flow and is not committed.

## Commands

| Command | Does |
|---|---|
| `make test` | the CI checks: sign-off lock, design and bench, the model's tests, the flow through global placement with its checks |
| `make place` | synthesis, scan, floorplan, power grid and placement |
| `make cases` | regenerates `tests/cases/` from the model |
| `make signoff` | the full sign-off run |
