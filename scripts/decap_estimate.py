#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

root = Path.cwd()
here = root / "build/decap_estimate"
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"

outlines = {
    "base": ("build/flow/results/ihp-sg13g2/rudbeckia_eq/base_eco2/6_final.odb",
             "build/signoff/rudbeckia_eq"),
    "reduced": ("build/flow/results/ihp-sg13g2/rudbeckia_eq/reduced_eco2/6_final.odb",
                "build/signoff/rudbeckia_eq-reduced"),
}

frequency = 1 / 7.0e-9
vdd = 1.2
droops = (0.05, 0.10)
tile = 50.4

dump_tcl = r"""
read_db $::env(DECAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DECAP_DUMP) w]
set core [$block getCoreArea]
puts $out [join [list core [expr {[$core xMin]/double($dbu)}] [expr {[$core yMin]/double($dbu)}] [expr {[$core xMax]/double($dbu)}] [expr {[$core yMax]/double($dbu)}]] \t]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { lappend pins [[$iterm getMTerm] getName] }
  }
  puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}] [join $pins ,]] \t]
}
close $out
"""

deck = """decap cell capacitance by small-signal analysis
.lib {models}/cornerMOSlv.lib {corner}
.include {cells}
.temp {temperature}
vsupply supply 0 dc {voltage} ac 1
vsense4 supply rail4 dc 0
vsense8 supply rail8 dc 0
x4 rail4 0 sg13g2_decap_4
x8 rail8 0 sg13g2_decap_8
.control
ac lin 1 100meg 100meg
let c4 = imag(i(vsense4))/(2*pi*100e6)
let c8 = imag(i(vsense8))/(2*pi*100e6)
print c4 c8
.endc
.end
"""


def dump(odb, target):
    script = here / "dump.tcl"
    script.write_text(dump_tcl)
    environment = dict(os.environ, DECAP_ODB=str(root / odb), DECAP_DUMP=str(target))
    subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                   env=environment, check=True, stdout=subprocess.DEVNULL)
    if not target.exists():
        sys.exit(f"openroad wrote no {target}")


def read_dump(path):
    core = None
    insts = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "core":
            core = tuple(float(v) for v in fields[1:5])
        elif fields[0] == "inst":
            box = tuple(float(v) for v in fields[3:7])
            pins = fields[7].split(",") if len(fields) > 7 and fields[7] else []
            insts.append((fields[1].replace("\\", ""), fields[2], box, pins))
        else:
            sys.exit(f"unparsed line in {path}: {line[:80]}")
    if core is None or not insts:
        sys.exit(f"{path} holds no core or no instance")
    return core, insts


def decap_capacitance(corner, temperature, voltage):
    text = deck.format(models=kit / "libs.tech/ngspice/models", corner=corner,
                       cells=kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
                       temperature=temperature, voltage=voltage)
    # ngspice must load the psp models before it reads the netlist, so they go in its start-up file
    osdi = kit / "libs.tech/ngspice/osdi"
    (here / ".spiceinit").write_text(f"osdi '{osdi}/psp103.osdi'\nosdi '{osdi}/psp103_nqs.osdi'\n")
    path = here / f"decap_{corner}.cir"
    path.write_text(text)
    result = subprocess.run(["ngspice", "-b", str(path)], capture_output=True, text=True,
                            cwd=here, check=True)
    values = dict(re.findall(r"^(c[48]) = (\S+)", result.stdout, re.M))
    if set(values) != {"c4", "c8"}:
        sys.exit(f"ngspice gave no capacitance for {corner}:\n{result.stdout[-2000:]}")
    return {"sg13g2_decap_4": float(values["c4"]), "sg13g2_decap_8": float(values["c8"])}


def oxide_capacitance():
    text = (kit / "libs.tech/ngspice/models/sg13g2_moslv_parm.lib").read_text()
    tox = {}
    for kind in ("nmos", "pmos"):
        match = re.search(rf"toxo\s*=\s*'([0-9.eE+-]+)\*sg13g2_lv_{kind}_toxo'", text)
        if not match:
            sys.exit(f"no toxo for {kind} in the MOS parameter file")
        tox[kind] = float(match.group(1))
    nmos, pmos = tox["nmos"], tox["pmos"]
    permittivity = 3.9 * 8.854e-12
    return permittivity / nmos, permittivity / pmos, nmos, pmos


def cell_gate_area(name):
    text = (kit / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl").read_text()
    body = re.search(rf"^\.SUBCKT {name} .*?^\.ENDS", text, re.M | re.S).group(0)
    area = {"nmos": 0.0, "pmos": 0.0}
    for kind, width, length in re.findall(r"sg13_lv_(nmos|pmos) m=1 w=(\S+) l=(\S+)", body):
        area[kind] += to_micron(width) * to_micron(length)
    return area


def to_micron(value):
    scale = {"n": 1e-3, "u": 1.0}
    return float(value[:-1]) * scale[value[-1]]


def pin_capacitance(path):
    caps = {}
    cell = pin = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
        if match and cell and pin and (cell, pin) not in caps:
            caps[(cell, pin)] = float(match.group(1)) * 1e-12
    return caps


def sram_access_energy(path):
    text = path.read_text()
    start = text.index("pin(A_CLK)")
    block = text[start:text.index("pin(", start + 1)]
    energy = {}
    for when, value in re.findall(r'when : "([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([0-9.]+)\)', block):
        energy[re.sub(r"\s+", " ", when.strip())] = float(value) * 1e-12
    return energy


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"unexpected header in {path}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[-1])
    return power


def main():
    here.mkdir(parents=True, exist_ok=True)
    liberty = kit / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_liberty = kit / "libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"

    # decap per cell
    typical = decap_capacitance("mos_tt", 25, 1.2)
    slow = decap_capacitance("mos_ss", 125, 1.08)
    cox_n, cox_p, tox_n, tox_p = oxide_capacitance()
    print(f"oxide: tox {tox_n*1e9:.3f} nm nmos, {tox_p*1e9:.3f} nm pmos; "
          f"cox {cox_n*1e3:.2f}, {cox_p*1e3:.2f} fF/um2")
    by_oxide = {}
    for name in typical:
        area = cell_gate_area(name)
        by_oxide[name] = area["nmos"] * cox_n * 1e-12 + area["pmos"] * cox_p * 1e-12
        print(f"{name}: gate area {area['nmos']:.2f} + {area['pmos']:.2f} um2, "
              f"oxide {by_oxide[name]*1e15:.1f} fF, "
              f"simulated {typical[name]*1e15:.1f} fF typical 1.2 V, {slow[name]*1e15:.1f} fF slow 1.08 V 125 C")
    caps = pin_capacitance(liberty)
    caps.update(pin_capacitance(sram_liberty))
    inverter = cell_gate_area("sg13g2_inv_1")
    print(f"check: sg13g2_inv_1 input {caps[('sg13g2_inv_1', 'A')]*1e15:.2f} fF on "
          f"{inverter['nmos'] + inverter['pmos']:.3f} um2 of gate, "
          f"{caps[('sg13g2_inv_1', 'A')]*1e15/(inverter['nmos'] + inverter['pmos']):.1f} fF/um2")

    # sram energy per access
    energy = sram_access_energy(sram_liberty)
    read = energy["A_MEN & !A_WEN & A_REN"]
    write = energy["A_MEN & A_WEN & !A_REN"]
    print(f"sram access energy at A_CLK or B_CLK: read {read*1e12:.2f} pJ, write {write*1e12:.2f} pJ; "
          f"one read and one write a clock {(read + write)*frequency*1e3:.2f} mW")

    for outline, (odb, signoff) in outlines.items():
        print(f"\n{outline}: {odb}")
        report = json.loads((root / signoff / "report.json").read_text())
        digest = report["inputs"].get(odb)
        if digest is None:
            sys.exit(f"{signoff}/report.json did not judge {odb}")
        figures = report["figures"]
        power = figures["power_mw"] * 1e-3
        switching = figures["switching_power_mw"] * 1e-3
        macro = figures["macro_power_mw"] * 1e-3
        wire = figures["wire_capacitance_typ_1p20V_25C_pf"] * 1e-12

        target = here / f"{outline}.tsv"
        dump(odb, target)
        core, insts = read_dump(target)

        # decap cells and capacitance
        counts = defaultdict(int)
        for _, master, _, _ in insts:
            if master.startswith("sg13g2_decap_"):
                counts[master] += 1
        provided = sum(counts[m] * typical[m] for m in counts)
        provided_slow = sum(counts[m] * slow[m] for m in counts)
        provided_oxide = sum(counts[m] * by_oxide[m] for m in counts)
        area = {}
        for _, master, box, _ in insts:
            area[master] = (box[2] - box[0]) * (box[3] - box[1])
        decap_area = sum(counts[m] * area[m] for m in counts)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = sum(area[m] for _, m, _, _ in insts if m.startswith("RM_IHPSG13"))
        fill_area = sum(area[m] for _, m, _, _ in insts if m.startswith("sg13g2_fill_"))
        logic_area = sum(area[m] for _, m, _, _ in insts
                         if not m.startswith(("RM_IHPSG13", "sg13g2_fill_", "sg13g2_decap_")))
        free_area = core_area - macro_area - logic_area
        print(f"free sites: {free_area:,.0f} um2 ({free_area/core_area*100:.1f}% of the core), "
              f"decap {decap_area/free_area*100:.1f}% of them, fill {fill_area/free_area*100:.1f}%")
        print("decap cells: " + ", ".join(f"{counts[m]} {m}" for m in sorted(counts)) +
              f"; {decap_area:,.0f} um2, {decap_area/core_area*100:.1f}% of the core")
        print(f"decap capacitance: {provided*1e9:.2f} nF typical, {provided_slow*1e9:.2f} nF slow, "
              f"{provided_oxide*1e9:.2f} nF from oxide and gate area")

        # charge and switched capacitance
        charge = power / (vdd * frequency)
        switched = power / (vdd * vdd * frequency)
        current = power / vdd
        print(f"power {power*1e3:.1f} mW: current {current*1e3:.0f} mA, charge {charge*1e9:.3f} nC a clock, "
              f"switched capacitance {switched*1e12:.0f} pF")
        for droop in droops:
            need = charge / (droop * vdd)
            print(f"droop {droop*100:.0f}% ({droop*vdd*1e3:.0f} mV): a whole clock's charge needs {need*1e9:.2f} nF, "
                  f"{need/switched:.0f} times the switched capacitance")
        print(f"rule of ten: {10*switched*1e9:.2f} nF")

        # quiet logic
        pin_total = 0.0
        missing = 0
        for _, master, _, pins in insts:
            for pin in pins:
                value = caps.get((master, pin))
                if value is None:
                    value = caps.get((master, re.sub(r"\[\d+\]$", "", pin)))
                if value is None:
                    missing += 1
                    continue
                pin_total += value
        toggled = 2 * switching / (vdd * vdd * frequency)
        quiet = wire + pin_total - toggled
        intrinsic = 0.5 * quiet
        print(f"net capacitance: wire {wire*1e12:.0f} pF, cell inputs {pin_total*1e12:.0f} pF "
              f"({missing} pins without a figure); toggled a clock {toggled*1e12:.0f} pF; "
              f"quiet {quiet*1e12:.0f} pF, intrinsic decap about {intrinsic*1e12:.0f} pF")
        total = provided + intrinsic
        print(f"decap and intrinsic {total*1e9:.2f} nF: {total/switched:.1f} times the switched capacitance, "
              f"droop from a whole clock's charge {charge/total/vdd*100:.0f}% ({charge/total*1e3:.0f} mV)")

        # where the charge is drawn
        instance_power = read_power(root / signoff / "power/instances.tsv")
        unknown = [name for name, _, _, _ in insts if name not in instance_power]
        if unknown:
            sys.exit(f"{len(unknown)} instances have no power figure, for example {unknown[0]}")
        leakage = sum(instance_power.get(name, 0.0) for name, master, _, _ in insts
                      if master.startswith("sg13g2_decap_"))
        print(f"decap power: {leakage*1e3:.3f} mW, leakage of its gates")
        macros = [(name, box) for name, master, box, _ in insts if master.startswith("RM_IHPSG13")]
        macro_power = sum(instance_power.get(name, 0.0) for name, _ in macros)
        print(f"sram: {len(macros)} macros, {macro_power*1e3:.1f} mW of {power*1e3:.1f} "
              f"({macro_power/power*100:.0f}%), report figure {macro*1e3:.1f} mW")
        for name, box in sorted(macros):
            each = instance_power.get(name, 0.0)
            print(f"  {name}: {each*1e3:.2f} mW, {each/frequency*1e12:.1f} pJ a clock, "
                  f"{each/frequency/vdd*1e12:.1f} pC a clock")
        lane_east = max(box[2] for _, box in macros)
        south_top = max(box[3] for _, box in macros if box[1] < (core[1] + core[3]) / 2)
        north_bottom = min(box[1] for _, box in macros if box[1] > (core[1] + core[3]) / 2)

        def region(box):
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            if x > lane_east:
                return "east region"
            if y < south_top:
                return "history bank row"
            if y > north_bottom:
                return "tap bank row"
            return "lane band"

        def kind(name, master):
            if master.startswith("RM_IHPSG13"):
                return "sram"
            if master.startswith("sg13g2_sdfrbpq"):
                return "flops"
            if name.startswith(("clkbuf", "clkload")) or master.startswith("sg13g2_slgcp"):
                return "clock tree"
            if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                return "buffers"
            return "logic"

        kinds = ("clock tree", "flops", "sram", "logic", "buffers")
        by_kind = defaultdict(lambda: defaultdict(float))
        regions = defaultdict(lambda: [0.0, 0.0, 0.0])
        tiles = defaultdict(lambda: [0.0, 0.0, 0.0])
        for name, master, box, _ in insts:
            key = region(box)
            if master.startswith("sg13g2_decap_"):
                regions[key][1] += typical[master]
                tiles[(int((box[0] + box[2]) / 2 // tile), int((box[1] + box[3]) / 2 // tile))][1] += typical[master]
                continue
            watts = instance_power.get(name, 0.0)
            regions[key][0] += watts
            by_kind[key][kind(name, master)] += watts
            if master.startswith("RM_IHPSG13"):
                regions[key][2] += watts
                # spread a macro's charge over the tiles that it covers
                columns = range(int(box[0] // tile), int(box[2] // tile) + 1)
                rows = range(int(box[1] // tile), int(box[3] // tile) + 1)
                for i in columns:
                    for j in rows:
                        tiles[(i, j)][0] += watts / len(columns) / len(rows)
                        tiles[(i, j)][2] += watts / len(columns) / len(rows)
            else:
                tiles[(int((box[0] + box[2]) / 2 // tile), int((box[1] + box[3]) / 2 // tile))][0] += watts
        print(f"{'region':18s} {'mW':>6s} " + " ".join(f"{k:>10s}" for k in kinds) +
              f" {'decap nF':>9s} {'decap/switched':>15s}")
        for key in ("tap bank row", "lane band", "history bank row", "east region", "all"):
            if key == "all":
                watts = sum(r[0] for r in regions.values())
                farads = sum(r[1] for r in regions.values())
                shares = {k: sum(by_kind[r][k] for r in list(by_kind)) for k in kinds}
            else:
                watts, farads, _ = regions[key]
                shares = by_kind[key]
            ratio = farads / (watts / (vdd * vdd * frequency)) if watts else float("inf")
            print(f"{key:18s} {watts*1e3:6.1f} " + " ".join(f"{shares[k]*1e3:10.1f}" for k in kinds) +
                  f" {farads*1e9:9.2f} {ratio:15.1f}")
        ratios = sorted((f / (w / (vdd * vdd * frequency)), w) for w, f, _ in tiles.values() if w > 0)
        quantiles = []
        for fraction in (0.1, 0.5):
            running = 0.0
            for ratio, watts in ratios:
                running += watts
                if running >= fraction * power:
                    quantiles.append(ratio)
                    break
        below = sum(w for w, f, _ in tiles.values() if w > 0 and f / (w / (vdd * vdd * frequency)) < 1.0)
        below_sram = sum(m for w, f, m in tiles.values() if w > 0 and f / (w / (vdd * vdd * frequency)) < 1.0)
        print(f"{tile} um tiles: {len(tiles)}; decap over switched capacitance, power weighted: "
              f"10% of the power below {quantiles[0]:.1f}, half below {quantiles[1]:.1f}; "
              f"power in tiles below 1: {below*1e3:.1f} mW, of which sram {below_sram*1e3:.1f} mW")

        # decap within one tile of each macro
        for name, box in sorted(macros):
            window = (box[0] - tile, box[1] - tile, box[2] + tile, box[3] + tile)
            farads = 0.0
            logic = 0.0
            for other, master, cell, _ in insts:
                x = (cell[0] + cell[2]) / 2
                y = (cell[1] + cell[3]) / 2
                if not (window[0] <= x <= window[2] and window[1] <= y <= window[3]):
                    continue
                if master.startswith("sg13g2_decap_"):
                    farads += typical[master]
                elif not master.startswith("RM_IHPSG13"):
                    logic += instance_power.get(other, 0.0)
            each = instance_power.get(name, 0.0)
            need = (each + logic) / (vdd * vdd * frequency)
            print(f"  within {tile} um of {name}: decap {farads*1e12:.0f} pF, macro {each*1e3:.2f} mW "
                  f"and logic {logic*1e3:.2f} mW switch {need*1e12:.0f} pF, ratio {farads/need:.1f}")


main()
