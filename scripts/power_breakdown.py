#!/usr/bin/env python3
"""Power breakdown of a layout on the testbench's workload: activity, annotation and report."""

import argparse
import collections
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
KIT_LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]

# The bench's own build flags, as the project's simulation make include has them
VERILATOR_FLAGS = [
    "--cc", "--exe", "--main", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-SPECIFYIGN", "-Wno-ASSIGNIN", "-Wno-ZERODLY", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD",
]

# The bench's run-selection block becomes one C++ function of several megabytes, which the
# compiler takes half an hour to optimize. It only drives the pins, so it is built unoptimized.
UNOPTIMIZED_BYTES = 2_000_000

SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")


def fail(message):
    print(f"Power breakdown: FAIL, {message}", flush=True)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def run_tool(command, log, cwd=None, what=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{what or command[0]} exited with {result.returncode}, see {log}")


# Activity: the workload run of the bench on the RTL, with a monitor bound into the bench

def design_sources(design_path):
    design = json.load(open(need_file(design_path)))
    bench = design["bench"]
    listed = design["files"] + bench["files"] + bench.get("data", [])
    prefix = os.path.commonpath(listed) if listed else ""
    here = os.path.dirname(os.path.abspath(design_path))

    def local(path):
        return os.path.normpath(os.path.join(here, os.path.relpath(path, prefix or ".")))

    sources = {
        "top": design["top"],
        "bench_top": bench["top"],
        "rtl": [local(path) for path in design["files"]],
        "bench": [local(path) for path in bench["files"]],
        "data": [local(path) for path in bench.get("data", [])],
        "plusargs": bench["plusargs"],
        "clocks": design["clocks"],
        "macros": design.get("macros", []),
        "root": here,
    }
    for path in sources["rtl"] + sources["bench"]:
        need_file(path)
    for path in sources["data"]:
        if not os.path.isdir(path):
            fail(f"no bench data folder {path}")
    return sources


def inputs_digest(sources, kit_files, run, monitor):
    digest = hashlib.sha256()
    files = [(os.path.relpath(path, sources["root"]), path) for path in sources["rtl"] + sources["bench"]]
    for folder in sources["data"]:
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if os.path.isfile(path):
                files.append((os.path.relpath(path, sources["root"]), path))
    files += [(path, path) for path in kit_files]
    for name, path in files:
        digest.update(name.encode() + b"\0")
        with open(path, "rb") as stream:
            digest.update(stream.read())
    digest.update(run.encode() + b"\0" + monitor.encode())
    return digest.hexdigest()


def workload_run(sources, test):
    runs = [run for run in sources["plusargs"] if test in run.split()]
    if len(runs) != 1:
        fail(f"design.json lists {len(runs)} bench runs with {test}")
    run = runs[0]
    if "+period_ns=" not in run:
        period = sources["clocks"][0]["period_ns"]
        run += f" +period_ns={period:g}"
    return run


def elaborate(sources, kit, folder):
    """Registers, clock gates, SRAMs and input pads of the flattened RTL"""
    libraries = [os.path.join(kit, path) for path in KIT_LIBERTY]
    for macro in sources["macros"]:
        libraries.append(os.path.join(kit, f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"))
    for path in libraries:
        need_file(path)
    script = os.path.join(folder, "elaborate.ys")
    flat = os.path.join(folder, "flat.json")
    with open(script, "w") as stream:
        for path in libraries:
            stream.write(f"read_liberty -lib {path}\n")
        # The structure alone: the SRAM wrappers' assertion samples values that no netlist holds
        stream.write(f"read_slang --ignore-assertions --top {sources['top']} {' '.join(sources['rtl'])}\n")
        stream.write(f"hierarchy -top {sources['top']}\nproc\nflatten\nopt_clean\nwrite_json {flat}\n")
    run_tool(["yosys", "-q", "-s", script], os.path.join(folder, "elaborate.log"), what="yosys")
    module = json.load(open(flat))["modules"][sources["top"]]
    nets = module["netnames"]
    cells = module["cells"]

    port_bits = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            port_bits[bit] = name
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output" or (cell["type"].startswith("$") and pin in ("Y", "Q")):
                for bit in bits:
                    drivers[bit] = (name, pin)

    def is_gate(cell):
        return {"CLK", "GATE", "GCLK"} <= set(cell["connections"])

    def clock_root(bit, register):
        for _ in range(100):
            if bit in port_bits:
                return port_bits[bit]
            if bit not in drivers:
                fail(f"the clock of {register} has no driver in the RTL")
            name, pin = drivers[bit]
            cell = cells[name]
            kind = cell["type"]
            connections = cell["connections"]
            if kind in ("$not", "$pos", "$buf"):
                bit = connections["A"][0]
            elif kind.startswith("sg13g2_IOPad") and pin == "p2c":
                bit = connections["pad"][0]
            elif is_gate(cell) and pin == "GCLK":
                bit = connections["CLK"][0]
            elif {"A0", "A1", "S"} <= set(connections) and pin == "X":
                bit = connections["A0"][0]
            else:
                fail(f"the clock of {register} comes from {name} ({kind}), which the breakdown does not trace")
        fail(f"the clock of {register} did not reach a port")

    def bit_index(net, bit):
        position = net["bits"].index(bit)
        width = len(net["bits"])
        offset = net.get("offset", 0)
        return offset + width - 1 - position if net.get("upto", 0) else offset + position

    banks = {}
    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        if kind.startswith("$") and ("latch" in kind or kind == "$sr"):
            fail(f"{name} is a latch, which the breakdown does not handle")
        if not (kind.startswith("$") and "dff" in kind):
            continue
        if not name.startswith("$driver$"):
            fail(f"register cell {name} does not name its variable")
        variable = name[len("$driver$"):]
        q_bits = cell["connections"]["Q"]
        parent = variable.rsplit(".", 1)[0] if "." in variable else None
        element = re.fullmatch(r"(.*)\[(\d+)\]", variable)
        if variable in nets and all(bit in nets[variable]["bits"] for bit in q_bits):
            bank = variable
            net = nets[variable]
            width = len(net["bits"])
            names = [(bit_index(net, bit), bank if width == 1 else f"{bank}[{bit_index(net, bit)}]") for bit in q_bits]
        elif parent in nets and all(bit in nets[parent]["bits"] for bit in q_bits):
            # a field of a packed structure: bits count in the whole structure
            bank = parent
            net = nets[parent]
            width = len(net["bits"])
            names = [(bit_index(net, bit), f"{bank}[{bit_index(net, bit)}]") for bit in q_bits]
        elif element and element.group(1) in nets:
            # an element of an unpacked array
            bank = variable
            width = len(q_bits)
            names = [(index, bank if width == 1 else f"{bank}[{index}]") for index in range(width)]
        else:
            fail(f"register {variable} has no net of its name in the RTL")
        root = clock_root(cell["connections"]["CLK"][0], variable)
        entry = banks.setdefault(bank, {"width": width, "clock": root, "bits": {}})
        if entry["clock"] != root:
            fail(f"register {bank} is clocked from both {entry['clock']} and {root}")
        for position, bit_name in names:
            entry["bits"][position] = bit_name

    gates = {}
    srams = []
    pads = []
    for name, cell in sorted(cells.items()):
        if is_gate(cell):
            gates[name] = clock_root(cell["connections"]["CLK"][0], name)
        elif cell["type"] in sources["macros"]:
            srams.append((name, len(cell["connections"]["A_DOUT"])))
        elif cell["type"].startswith("sg13g2_IOPad") and "p2c" in cell["connections"]:
            pads.append(name)
    clocks = sorted({entry["clock"] for entry in banks.values()} | set(gates.values()))
    return banks, gates, srams, pads, clocks


def monitor_source(sources, dut, banks, gates, srams, pads, clocks):
    """A module bound into the bench that counts every change of each register, SRAM output and
    input pad, and the rising edges of each clock and gated clock"""
    prefix = f"{sources['bench_top']}.{dut}"
    signals = []
    for bank in sorted(banks):
        signals.append(("bank", bank, f"{prefix}.{bank}", banks[bank]["width"]))
    for name, width in srams:
        signals.append(("pin", f"{name}/A_DOUT", f"{prefix}.{name}.A_DOUT", width))
    for name in pads:
        signals.append(("pin", f"{name}/p2c", f"{prefix}.{name}.p2c", 1))
    for name in sorted(gates):
        signals.append(("gate", name, f"{prefix}.{name}.GCLK", 1))
    for port in clocks:
        signals.append(("clock", port, f"{prefix}.{port}", 1))

    lines = [
        "// Generated by scripts/power_breakdown.py: activity counters for the power breakdown",
        "`timescale 1ps/1ps",
        "module power_monitor;",
        "  /*verilator no_inline_module*/",
        "",
    ]
    for index, (kind, name, reference, width) in enumerate(signals):
        lines += [
            f"  // {kind} {name}",
            f"  logic [{width - 1}:0] value_{index} = '0;",
            f"  logic [{width - 1}:0] next_{index};",
            f"  longint unsigned changes_{index} = 0;",
            f"  longint unsigned since_{index} = 0;",
            f"  longint unsigned toggles_{index} [{width}] = '{{default: 0}};",
            f"  longint unsigned high_{index} [{width}] = '{{default: 0}};",
            f"  always @({reference}) begin",
            f"    next_{index} = {reference};",
            f"    if (next_{index} != value_{index}) begin",
            f"      for (int i = 0; i < {width}; i++) begin",
            f"        if (value_{index}[i]) high_{index}[i] += $time - since_{index};",
            f"        if (next_{index}[i] != value_{index}[i]) toggles_{index}[i]++;",
            "      end",
            f"      changes_{index}++;",
            f"      value_{index} = next_{index};",
            f"      since_{index} = $time;",
            "    end",
            "  end",
        ]
        if kind in ("gate", "clock"):
            lines += [
                f"  longint unsigned edges_{index} = 0;",
                f"  always @(posedge {reference}) edges_{index}++;",
            ]
        lines.append("")
    lines += [
        "  final begin",
        "    int counts;",
        "    string path;",
        '    if (!$value$plusargs("power_counts=%s", path)) path = "power_counts.txt";',
        '    counts = $fopen(path, "w");',
        '    $fwrite(counts, "end %0d\\n", $time);',
    ]
    for index, (kind, name, reference, width) in enumerate(signals):
        edges = f"edges_{index}" if kind in ("gate", "clock") else "0"
        lines += [
            f'    $fwrite(counts, "signal {index} %0d %0d\\n", changes_{index}, {edges});',
            f"    for (int i = 0; i < {width}; i++)",
            f'      $fwrite(counts, "bit {index} %0d %0d %0d\\n", i, toggles_{index}[i],'
            f" high_{index}[i] + (value_{index}[i] ? $time - since_{index} : 0));",
        ]
    lines += [
        "    $fclose(counts);",
        "  end",
        "",
        "endmodule",
        "",
        f"bind {sources['bench_top']} power_monitor u_power_monitor ();",
        "",
    ]
    return "\n".join(lines), signals


def bench_dut(sources):
    pattern = re.compile(rf"^\s*{re.escape(sources['top'])}\s+(\w+)\s*\(", re.M)
    for path in sources["bench"]:
        match = pattern.search(open(path).read())
        if match:
            return match.group(1)
    fail(f"the bench instantiates no {sources['top']}")


def build_bench(sources, kit_files, monitor, folder, threads):
    objects = os.path.join(folder, "obj")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    top = sources["bench_top"]
    command = ["verilator"] + VERILATOR_FLAGS + ["--top-module", top, "-Mdir", objects, "-o", top]
    command += kit_files + sources["rtl"] + sources["bench"] + [monitor]
    run_tool(command, os.path.join(folder, "verilate.log"), what="verilator")
    large = []
    for name in sorted(os.listdir(objects)):
        if name.endswith(".cpp") and os.path.getsize(os.path.join(objects, name)) > UNOPTIMIZED_BYTES:
            large.append(name[:-4])
    with open(os.path.join(objects, "power_build.mk"), "w") as stream:
        stream.write(f"include V{top}.mk\n")
        for name in large:
            stream.write(f"{name}.o: {name}.cpp\n")
            stream.write("\t$(OBJCACHE) $(CXX) -O0 $(CXXFLAGS) $(CPPFLAGS) -c -o $@ $<\n")
    run_tool(["make", "-C", objects, "-f", "power_build.mk", f"-j{threads}"],
             os.path.join(folder, "build.log"), what="the bench's C++ build")
    return os.path.join(objects, top), large


def activity(arguments):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    kit_files = [need_file(os.path.join(kit, path)) for path in KIT_MODELS]
    sources = design_sources(arguments.design)
    run = workload_run(sources, arguments.run)
    # The run starts in this folder, so every path below is absolute
    folder = os.path.abspath(os.path.join(arguments.out, "sim"))
    os.makedirs(folder, exist_ok=True)

    # Registers and clocks of the RTL, and the monitor that counts them
    start = time.time()
    banks, gates, srams, pads, clocks = elaborate(sources, kit, folder)
    dut = bench_dut(sources)
    source, signals = monitor_source(sources, dut, banks, gates, srams, pads, clocks)
    digest = inputs_digest(sources, kit_files, run, source)
    result = os.path.abspath(os.path.join(arguments.out, "activity.tsv"))
    if os.path.isfile(result):
        with open(result) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inputs":
                    if fields[1:] == [digest]:
                        print(f"Power breakdown: activity {result} is up to date (inputs {digest[:12]})")
                        return
                    break
        os.remove(result)
    monitor = os.path.join(folder, "power_monitor.sv")
    with open(monitor, "w") as stream:
        stream.write(source)

    # Bench with the monitor
    binary, large = build_bench(sources, kit_files, monitor, folder, arguments.threads)
    built = time.time()
    counts = os.path.join(folder, "power_counts.txt")
    if os.path.exists(counts):
        os.remove(counts)
    log = os.path.join(folder, "run.log")
    run_tool([binary] + run.split() + [f"+power_counts={counts}"], log, cwd=folder, what="the workload run")
    finished = time.time()
    verdicts = [line.strip() for line in open(log) if line.startswith("BENCH ")]
    if verdicts[-1:] != ["BENCH PASS"]:
        fail(f"the workload run did not pass ({verdicts[-1] if verdicts else 'no verdict'}), see {log}")
    if not os.path.isfile(counts):
        fail(f"the workload run wrote no {counts}")

    # Counts to activity
    end_ps = None
    changes = {}
    bits = collections.defaultdict(dict)
    for number, line in enumerate(open(counts), 1):
        fields = line.split()
        try:
            if fields[0] == "end" and len(fields) == 2:
                end_ps = int(fields[1])
            elif fields[0] == "signal" and len(fields) == 4:
                changes[int(fields[1])] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "bit" and len(fields) == 5:
                bits[int(fields[1])][int(fields[2])] = (int(fields[3]), int(fields[4]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"unparsed line {number} of {counts}: {line.strip()}")
    if not end_ps or len(changes) != len(signals):
        fail(f"{counts} is incomplete")
    window_ns = end_ps / 1000.0

    lines = [
        "# Generated by scripts/power_breakdown.py activity: register, pin and clock activity of one RTL run",
        f"inputs\t{digest}",
        f"run\t{run}",
        f"window_ns\t{window_ns:.3f}",
        f"build_s\t{built - start:.1f}",
        f"run_s\t{finished - built:.1f}",
    ]
    for index, (kind, name, reference, width) in enumerate(signals):
        count, edges = changes[index]
        if kind == "clock":
            toggles, high = bits[index][0]
            lines.append(f"clock\t{name}\t{edges}\t{toggles}\t{high / 1000.0:.3f}")
        elif kind == "gate":
            toggles, high = bits[index][0]
            lines.append(f"gate\t{name}\t{gates[name]}\t{edges}\t{toggles}\t{high / 1000.0:.3f}")
        elif kind == "bank":
            entry = banks[name]
            lines.append(f"bank\t{name}\t{entry['clock']}\t{count}\t{len(entry['bits'])}")
            for position, bit_name in sorted(entry["bits"].items()):
                toggles, high = bits[index][position]
                lines.append(f"bit\t{name}\t{bit_name}\t{toggles}\t{high / 1000.0:.3f}")
        else:
            for position in range(width):
                toggles, high = bits[index][position]
                pin = name if width == 1 else f"{name}[{position}]"
                lines.append(f"pin\t{pin}\t{toggles}\t{high / 1000.0:.3f}")
    with open(result, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    register_bits = sum(len(entry["bits"]) for entry in banks.values())
    print(f"Power breakdown: activity of {len(banks)} registers ({register_bits} bits), {len(gates)} clock gates "
          f"and {len(srams)} SRAMs over {window_ns / 1000.0:.1f} us ({run}); build {built - start:.0f} s "
          f"({len(large)} large C++ files unoptimized), run {finished - built:.1f} s; {result}")


# Activity file and netlist as the annotation and the report read them

def read_activity(path):
    need_file(path)
    header = {}
    clocks = {}
    banks = {}
    gates = {}
    pins = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("inputs", "run") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind in ("window_ns", "build_s", "run_s") and len(fields) == 2:
                header[kind] = float(fields[1])
            elif kind == "clock" and len(fields) == 5:
                clocks[fields[1]] = {"edges": int(fields[2]), "toggles": int(fields[3]), "high": float(fields[4])}
            elif kind == "bank" and len(fields) == 5:
                banks[fields[1]] = {"clock": fields[2], "changes": int(fields[3]), "width": int(fields[4]), "bits": {}}
            elif kind == "bit" and len(fields) == 5 and fields[1] in banks:
                banks[fields[1]]["bits"][fields[2]] = (int(fields[3]), float(fields[4]))
            elif kind == "gate" and len(fields) == 6:
                gates[fields[1]] = {"clock": fields[2], "opens": int(fields[3]), "toggles": int(fields[4]),
                                    "high": float(fields[5])}
            elif kind == "pin" and len(fields) == 4:
                pins[fields[1]] = (int(fields[2]), float(fields[3]))
            else:
                raise ValueError
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line[:120]}")
    for key in ("inputs", "run", "window_ns"):
        if key not in header:
            fail(f"{path} has no {key} line")
    if header["window_ns"] <= 0:
        fail(f"{path} has an empty window")
    for name, bank in banks.items():
        if bank["clock"] not in clocks:
            fail(f"{path}: register {name} runs on {bank['clock']}, which has no clock line")
        if len(bank["bits"]) != bank["width"]:
            fail(f"{path}: register {name} has {len(bank['bits'])} bit lines for {bank['width']} bits")
    for name, gate in gates.items():
        if gate["clock"] not in clocks:
            fail(f"{path}: clock gate {name} runs on {gate['clock']}, which has no clock line")
    return {"header": header, "clocks": clocks, "banks": banks, "gates": gates, "pins": pins}


def read_netlist(path):
    need_file(path)
    masters = {}
    ports = {}
    instances = {}
    pins = collections.defaultdict(dict)
    nets = collections.defaultdict(lambda: {"drivers": [], "loads": []})
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.replace("\\", "").split("\t")
        kind = fields[0]
        if kind == "master" and len(fields) == 4 and fields[3] == "none":
            masters[fields[1]] = {"type": fields[2], "liberty": False, "pins": {}}
        elif kind == "master" and len(fields) == 9 and fields[3] == "liberty":
            flags = [field == "1" for field in fields[4:]]
            masters[fields[1]] = dict(zip(("buffer", "inverter", "sequential", "clock_gate", "memory"), flags))
            masters[fields[1]].update({"type": fields[2], "liberty": True, "pins": {}})
        elif kind == "libpin" and len(fields) == 6 and fields[1] in masters:
            masters[fields[1]]["pins"][fields[2]] = (fields[3], fields[4] == "1", fields[5])
        elif kind == "port" and len(fields) == 4:
            ports[fields[1]] = (fields[2], fields[3])
            role = "drivers" if fields[2] == "INPUT" else "loads"
            nets[fields[3]][role].append(("", fields[1]))
            if fields[2] == "INOUT":
                nets[fields[3]]["drivers"].append(("", fields[1]))
        elif kind == "instance" and len(fields) == 3 and fields[2] in masters:
            instances[fields[1]] = fields[2]
        elif kind == "pin" and len(fields) == 5 and fields[1] in instances:
            instance, pin, direction, net = fields[1:]
            pins[instance][pin] = (direction, net)
            if direction in ("OUTPUT", "INOUT"):
                nets[net]["drivers"].append((instance, pin))
            if direction in ("INPUT", "INOUT"):
                nets[net]["loads"].append((instance, pin))
        else:
            fail(f"unparsed line {number} of {path}: {line[:120]}")
    if not instances:
        fail(f"{path} lists no instances")
    return {"masters": masters, "ports": ports, "instances": instances, "pins": pins, "nets": nets}


# Units of the hierarchy, by instance name
UNITS = [
    (r"u_core\.gen_lane\[(\d+)\]\.", "lane {0}"),
    (r"u_core\.(u_context_port|u_ctx)\.", "context port"),
    (r"u_core\.(u_accumulation_unit|u_acc|u_hist|u_pred)\.", "accumulation unit"),
    (r"u_core\.u_projection_unit\.", "projection unit"),
    (r"u_core\.u_host_interface\.", "host units"),
    (r"u_core\.(u_sample_buffer|u_sb0|u_sb1|u_fe_capture)\.", "sample buffer"),
    (r"u_core\.u_time_base\.", "time base"),
    (r"u_core\.u_block_sequencer\.", "block sequencer"),
    (r"(u_pad_|IO_)", "pad ring"),
    (r"u_core\.", "rest"),
    (r"u_", "rest"),
]
UNIT_ORDER = [f"lane {lane}" for lane in range(16)] + [
    "context port", "accumulation unit", "projection unit", "host units", "sample buffer", "time base",
    "block sequencer", "pad ring", "clock tree", "rest"]
UNIT_NOTES = {
    "context port": "u_context_port, SRAM u_ctx",
    "accumulation unit": "u_accumulation_unit, SRAMs u_acc u_hist u_pred",
    "host units": "u_host_interface with u_spi_slave",
    "sample buffer": "u_sample_buffer, SRAMs u_sb0 u_sb1, u_fe_capture",
    "pad ring": "u_pad_*, bond pads",
    "clock tree": "clock cells without hierarchy (clkbuf_*)",
    "rest": "u_reset_ctrl, clock muxes, sample broadcast, dump_skip",
}


def unit_by_name(instance):
    for pattern, unit in UNITS:
        match = re.match(pattern, instance)
        if match:
            return unit.format(*match.groups())
    return None


def annotate(arguments):
    activity_data = read_activity(arguments.activity)
    netlist = read_netlist(arguments.netlist)
    masters = netlist["masters"]
    instances = netlist["instances"]
    pins = netlist["pins"]
    nets = netlist["nets"]
    window = activity_data["header"]["window_ns"]
    notes = []

    def rate(toggles, high):
        return toggles / window, min(max(high / window, 0.0), 1.0)

    def master_of(instance):
        return masters[instances[instance]]

    def output_pins(instance):
        return [pin for pin, (direction, net) in pins[instance].items() if direction == "OUTPUT"]

    # Registers of the netlist against the activity
    bit_owner = {}
    for bank_name, bank in activity_data["banks"].items():
        for bit_name in bank["bits"]:
            bit_owner[bit_name] = bank_name
    flops = {}
    uncovered = []
    for instance, master_name in sorted(instances.items()):
        master = masters[master_name]
        if not master["liberty"] or not master["sequential"] or master["clock_gate"] or master["memory"]:
            continue
        key = SYNTHESIS_SUFFIX.sub("", instance)
        if key not in bit_owner:
            uncovered.append(instance)
            continue
        flops[instance] = (bit_owner[key], key)
    if uncovered:
        fail(f"flops of the netlist without activity: {len(uncovered)}, first {uncovered[0]}")
    covered = collections.defaultdict(set)
    for instance, (bank_name, key) in flops.items():
        covered[bank_name].add(key)
    unmatched = sorted(set(activity_data["banks"]) - set(covered))
    if unmatched:
        fail(f"registers of the activity that match no flop: {len(unmatched)}, first {unmatched[0]}")
    removed = sorted(bit for bit, bank_name in bit_owner.items() if bit not in covered[bank_name])
    if removed:
        notes.append(f"register bits of the RTL without a flop in the netlist (removed in synthesis): {len(removed)}, "
                     + ", ".join(removed[:4]) + (" ..." if len(removed) > 4 else ""))

    data = []
    for instance, (bank_name, key) in sorted(flops.items()):
        toggles, high = activity_data["banks"][bank_name]["bits"][key]
        density, duty = rate(toggles, high)
        outputs = output_pins(instance)
        if not outputs:
            fail(f"flop {instance} drives nothing")
        for pin in outputs:
            inverted = re.fullmatch(r"Q_?N", pin) is not None
            data.append((f"{instance}/{pin}", density, 1.0 - duty if inverted else duty))

    # Input pads and SRAM outputs; the clock pads start the trees below
    input_ports = []
    pad_clock_roots = {}
    for port, (direction, net) in sorted(netlist["ports"].items()):
        if direction not in ("INPUT", "INOUT"):
            continue
        pads = [(instance, pin) for instance, pin in nets[net]["loads"]
                if instance and pin == "pad" and master_of(instance)["liberty"]]
        if len(pads) != 1:
            fail(f"port {port} reaches {len(pads)} pad pins")
        pad = pads[0][0]
        if port in activity_data["clocks"]:
            pad_clock_roots[port] = pad
            continue
        if f"{pad}/p2c" not in activity_data["pins"]:
            fail(f"input pad {pad} of port {port} has no activity")
        density, duty = rate(*activity_data["pins"][f"{pad}/p2c"])
        data.append((f"{pad}/pad", density, duty))
        if direction == "INPUT":
            input_ports.append((port, density, duty))
    missing_roots = sorted(set(activity_data["clocks"]) - set(pad_clock_roots))
    if missing_roots:
        fail(f"clock {missing_roots[0]} of the activity has no input pad in the netlist")
    clock_pads = set(pad_clock_roots.values())
    for name, (toggles, high) in sorted(activity_data["pins"].items()):
        instance, pin = name.split("/", 1)
        if instance not in instances or pin not in pins[instance]:
            fail(f"activity pin {name} matches no pin of the netlist")
        if instance not in clock_pads:
            data.append((name, *rate(toggles, high)))

    # Tie cells hold their outputs still; any other cell without inputs, or a net without a
    # driver, would take the timer's default activity
    for instance, master_name in sorted(instances.items()):
        master = masters[master_name]
        if not master["liberty"] or any(direction != "output" for direction, clock, function in master["pins"].values()
                                        if direction != "internal"):
            continue
        for pin in output_pins(instance):
            function = master["pins"].get(pin, ("", False, ""))[2]
            if function not in ("0", "1"):
                fail(f"{instance}/{pin} has no inputs and no constant function, so it has no activity")
            data.append((f"{instance}/{pin}", 0.0, float(function)))
    undriven = sorted(net for net, ends in nets.items() if ends["loads"] and not ends["drivers"])
    if undriven:
        notes.append(f"nets without a driver, at the timer's default input activity: {len(undriven)}, "
                     + ", ".join(undriven[:4]) + (" ..." if len(undriven) > 4 else ""))

    # Clock gates: the RTL's by name, copies that the placement split by location by the name they
    # keep (NAME_splitN), other copies by their enable
    gate_rate = {}
    gate_source = {}
    netlist_gates = sorted(instance for instance in instances
                           if master_of(instance)["liberty"] and master_of(instance)["clock_gate"])
    for instance in netlist_gates:
        if instance in activity_data["gates"]:
            gate_source[instance] = instance
    for instance in netlist_gates:
        split = re.fullmatch(r"(.+)_split[0-9]+", instance)
        if instance not in gate_source and split and split.group(1) in activity_data["gates"]:
            gate_source[instance] = split.group(1)
    for instance in netlist_gates:
        if instance in gate_source:
            continue
        enable = pins[instance].get("GATE", (None, None))[1]
        originals = [other for other, source in gate_source.items()
                     if source == other and pins[other].get("GATE", (None, None))[1] == enable]
        if enable is None or len(originals) != 1:
            fail(f"clock gate {instance} has no activity and no gate of the RTL with its enable")
        gate_source[instance] = originals[0]
    absent = sorted(set(activity_data["gates"]) - set(gate_source.values()))
    if absent:
        fail(f"clock gate {absent[0]} of the activity matches no cell of the netlist")
    for instance, source in gate_source.items():
        gate = activity_data["gates"][source]
        gate_rate[instance] = rate(gate["toggles"], gate["high"])

    # Clock trees, walked from each clock pad and through each gate
    clock_pins = []
    clock_cells = {}
    sinks = {}
    gate_cells = collections.defaultdict(set)
    gate_sinks = collections.defaultdict(int)
    tree_parent = {}
    into_logic = []
    visited = set()
    for port, pad in sorted(pad_clock_roots.items()):
        clock = activity_data["clocks"][port]
        root_rate = rate(clock["toggles"], clock["high"])
        clock_pins.append((f"{pad}/pad", *root_rate))
        clock_pins.append((f"{pad}/p2c", *root_rate))
        stack = [(pins[pad]["p2c"][1], root_rate, port, pad)]
        while stack:
            net, (density, duty), origin, driver = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in nets[net]["loads"]:
                if not instance:
                    continue
                master = master_of(instance)
                clock_pins.append((f"{instance}/{pin}", density, duty))
                if not master["liberty"]:
                    into_logic.append(f"{instance}/{pin}")
                    continue
                library_pins = master["pins"]
                outputs = output_pins(instance)
                if master["clock_gate"] and library_pins.get(pin, ("", False))[1]:
                    clock_cells[instance] = origin
                    tree_parent[instance] = driver
                    gate_cells[origin].add(instance)
                    for output in outputs:
                        clock_pins.append((f"{instance}/{output}", *gate_rate[instance]))
                        stack.append((pins[instance][output][1], gate_rate[instance], instance, instance))
                elif master["buffer"] or master["inverter"]:
                    clock_cells[instance] = origin
                    tree_parent[instance] = driver
                    gate_cells[origin].add(instance)
                    after = (density, 1.0 - duty) if master["inverter"] else (density, duty)
                    for output in outputs:
                        clock_pins.append((f"{instance}/{output}", *after))
                        stack.append((pins[instance][output][1], after, origin, instance))
                elif {"A0", "A1", "S", "X"} <= set(library_pins) and not master["sequential"]:
                    # A clock mux passes its functional input A0; test_mode is low
                    if pin == "A0":
                        clock_cells[instance] = origin
                        tree_parent[instance] = driver
                        gate_cells[origin].add(instance)
                        clock_pins.append((f"{instance}/X", density, duty))
                        stack.append((pins[instance]["X"][1], (density, duty), origin, instance))
                elif (master["sequential"] or master["memory"]) and library_pins.get(pin, ("", False))[1]:
                    sinks[instance] = origin
                    tree_parent[instance] = driver
                    gate_sinks[origin] += 1
                else:
                    into_logic.append(f"{instance}/{pin}")
    unreached = [instance for instance in flops if instance not in sinks]
    if unreached:
        fail(f"flops on no clock tree from a clock pad: {len(unreached)}, first {unreached[0]}")
    for instance in netlist_gates:
        if instance not in clock_cells:
            fail(f"clock gate {instance} is on no clock tree from a clock pad")
    if into_logic:
        notes.append(f"pins of other cells on clock nets: {len(into_logic)}, "
                     + ", ".join(into_logic[:4]) + (" ..." if len(into_logic) > 4 else ""))

    # Units: by name, clock cells without a name to the clock tree, and the rest of the unnamed
    # cells to the unit of the nearest named cell that they drive
    units = {}
    for instance, master_name in instances.items():
        if not masters[master_name]["liberty"]:
            continue
        unit = unit_by_name(instance)
        if unit:
            units[instance] = [unit, "name"]
        elif instance in clock_cells:
            units[instance] = ["clock tree", "clock"]
    frontier = sorted(instance for instance, (unit, how) in units.items() if how == "name")
    while frontier:
        following = []
        for instance in frontier:
            unit = units[instance][0]
            for pin, (direction, net) in sorted(pins[instance].items()):
                if direction != "INPUT":
                    continue
                for driver, driver_pin in nets[net]["drivers"]:
                    if driver and driver not in units and masters[instances[driver]]["liberty"]:
                        units[driver] = [unit, "fanout"]
                        following.append(driver)
        frontier = following
    for instance, master_name in instances.items():
        if masters[master_name]["liberty"] and instance not in units:
            units[instance] = ["rest", "none"]

    # Each clock cell's share of the sinks below it, by unit
    tree_shares = collections.defaultdict(collections.Counter)
    for sink in sinks:
        unit = units[sink][0]
        cell = tree_parent.get(sink)
        while cell is not None and cell in clock_cells:
            tree_shares[cell][unit] += 1
            cell = tree_parent.get(cell)

    # Annotation, and the same with the data held still
    data_pins = {name: (density, duty) for name, density, duty in data}
    tree_pins = {}
    for name, density, duty in clock_pins:
        if name not in data_pins:
            tree_pins[name] = (density, duty)
    annotated = {**data_pins, **tree_pins}

    def write_annotation(path, title, values, ports, held):
        with open(path, "w") as stream:
            stream.write(f"# Generated by scripts/power_breakdown.py annotate: {title}\n")
            stream.write(f"# from {arguments.activity} and {arguments.netlist}\n")
            for port, clock in sorted(activity_data["clocks"].items()):
                if clock["edges"] > 0:
                    period = window / clock["edges"]
                    stream.write(f"power_clock_rate {port} {period:.6f} {clock['high'] / clock['edges']:.6f}\n")
            if held:
                stream.write("set_power_activity -input -density 0 -duty 0.5\n")
            for name, (density, duty) in sorted(values.items()):
                stream.write(f"set_power_activity -pins {{{name}}} -density {density:.9g} -duty {duty:.6f}\n")
            for port, density, duty in ports:
                stream.write(f"set_power_activity -input_ports {{{port}}} -density {density:.9g} -duty {duty:.6f}\n")

    write_annotation(os.path.join(arguments.out, "annotate.tcl"), "the workload's activity", annotated,
                     input_ports, False)
    with open(os.path.join(arguments.out, "annotate.tcl"), "a") as stream:
        stream.write("set annotated_pins {\n")
        for name in sorted(annotated):
            stream.write(f"  {{{name}}}\n")
        stream.write("}\n")
    still = {name: (0.0, duty) for name, (density, duty) in data_pins.items()}
    write_annotation(os.path.join(arguments.out, "zero.tcl"), "data pins held still, clocks as in the workload",
                     still, [(port, 0.0, duty) for port, density, duty in input_ports], True)

    # Map for the report
    gates_out = {}
    for instance in netlist_gates:
        source = gate_source[instance]
        gate = activity_data["gates"][source]
        edges = activity_data["clocks"][gate["clock"]]["edges"]
        gates_out[instance] = {
            "master": instances[instance], "source": source, "opens": gate["opens"], "edges": edges,
            "sinks": gate_sinks.get(instance, 0), "cells": sorted(gate_cells.get(instance, set()) - {instance}),
        }
    bank_flops = collections.defaultdict(list)
    for instance, (owner, key) in sorted(flops.items()):
        bank_flops[owner].append(instance)
    banks_out = {}
    for bank_name, bank in activity_data["banks"].items():
        bank_gates = sorted({sinks[flop] if sinks[flop] in gate_source else "-" for flop in bank_flops[bank_name]})
        banks_out[bank_name] = {
            "clock": bank["clock"], "changes": bank["changes"], "rtl_bits": bank["width"],
            "edges": activity_data["clocks"][bank["clock"]]["edges"], "flops": bank_flops[bank_name],
            "gates": bank_gates,
        }
    clock_pads = sorted(pad_clock_roots.values())
    kinds = {}
    for instance, master_name in instances.items():
        master = masters[master_name]
        if not master["liberty"]:
            continue
        if master["memory"]:
            kind = "sram"
        elif master["type"].startswith("PAD"):
            kind = "pad"
        elif instance in clock_cells:
            kind = "clock"
        elif instance in flops:
            kind = "flop"
        elif master["sequential"]:
            kind = "sequential"
        else:
            kind = "logic"
        kinds[instance] = kind
    summary = {
        "window_ns": window, "run": activity_data["header"]["run"], "inputs": activity_data["header"]["inputs"],
        "build_s": activity_data["header"].get("build_s"), "run_s": activity_data["header"].get("run_s"),
        "clocks": activity_data["clocks"], "kinds": kinds, "units": units, "banks": banks_out,
        "gates": gates_out, "clock_pads": clock_pads, "expected": annotated, "notes": notes,
        "tree_shares": tree_shares,
        "counts": {"flops": len(flops), "data_pins": len(data_pins), "clock_pins": len(tree_pins),
                   "clock_cells": len(clock_cells), "sinks": len(sinks), "instances": len(kinds)},
    }
    with open(os.path.join(arguments.out, "map.json"), "w") as stream:
        json.dump(summary, stream)
    print(f"Power breakdown: annotated {len(flops)} flop outputs, {len(data_pins) - len(flops)} SRAM, pad and tie pins "
          f"and {len(tree_pins)} clock tree pins ({len(clock_cells)} clock cells, {len(netlist_gates)} gates, "
          f"{len(sinks)} clock sinks)")


# Report

def read_powers(path):
    powers = {}
    for number, line in enumerate(open(need_file(path)), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            powers[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line.strip()[:120]}")
    return powers


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report(arguments):
    folder = arguments.dir
    summary = json.load(open(need_file(os.path.join(folder, "map.json"))))
    workload = read_powers(os.path.join(folder, "power_workload.tsv"))
    still = read_powers(os.path.join(folder, "power_clock_only.tsv"))
    kinds = summary["kinds"]
    units = summary["units"]
    window = summary["window_ns"]
    clocks = summary["clocks"]
    unknown = sorted(set(workload) - set(kinds))
    if unknown:
        fail(f"cells with power that the netlist dump lacks: {len(unknown)}, first {unknown[0]}")

    # Timer's own total
    timer_total = None
    for line in open(need_file(os.path.join(folder, "report_power.txt"))):
        fields = line.split()
        if fields[:1] == ["Total"] and len(fields) >= 5:
            timer_total = float(fields[4])
            break
    if timer_total is None:
        fail(f"no Total line in {os.path.join(folder, 'report_power.txt')}")
    total = sum(internal + switching + leakage for master, internal, switching, leakage in workload.values())
    if abs(total - timer_total) > 1e-3 * timer_total:
        fail(f"the cells add up to {total * 1e3:.3f} mW, the timer's total is {timer_total * 1e3:.3f} mW")

    # Activity that the timer took, against the annotation
    expected = summary["expected"]
    differing = []
    unreached = []
    for number, line in enumerate(open(need_file(os.path.join(folder, "activity_used.tsv"))), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"unparsed line {number} of activity_used.tsv: {line.strip()[:120]}")
        name, density, duty, origin = fields
        density = float(density) * 1e-9
        wanted = expected[name][0]
        if origin == "unknown" and wanted > 0.0:
            unreached.append((name, wanted))
        elif abs(density - wanted) > 1e-3 * wanted + 1e-9:
            differing.append((name, density, wanted, origin))

    # Groups
    group_names = [
        ("clock", "(a) clock tree buffers, gates and clock nets"),
        ("clock_pins", "(b) register clock pins"),
        ("registers", "(c) registers, data and outputs"),
        ("logic", "(d) combinational logic"),
        ("sram", "(e) SRAMs"),
        ("pad", "(f) pads"),
        ("leakage", "(g) leakage, all cells"),
    ]
    groups = collections.Counter()
    cell_group = collections.defaultdict(collections.Counter)
    clock_pads = set(summary["clock_pads"])
    for instance, (master, internal, switching, leakage) in workload.items():
        kind = kinds[instance]
        share = collections.Counter()
        share["leakage"] += leakage
        if kind == "flop":
            clock_only = still.get(instance, (master, 0.0, 0.0, 0.0))[1]
            share["clock_pins"] += clock_only
            share["registers"] += internal - clock_only + switching
        elif kind == "clock":
            share["clock"] += internal + switching
        elif kind == "sram":
            share["sram"] += internal + switching
        elif kind == "pad":
            # the clock pads drive the roots of the trees: their wires count as clock nets
            share["pad"] += internal
            share["clock" if instance in clock_pads else "pad"] += switching
        else:
            share["logic"] += internal + switching
        groups.update(share)
        cell_group[instance] = share

    # Units
    unit_power = collections.defaultdict(collections.Counter)
    for instance, share in cell_group.items():
        unit, how = units[instance]
        unit_power[unit].update(share)
        unit_power[unit]["total"] += sum(share.values())
        if how == "fanout":
            unit_power[unit]["attributed"] += sum(share.values())

    # The clock tree's cells shared out by the sinks below each of them
    tree_share = collections.Counter()
    for cell, shares in summary["tree_shares"].items():
        if units.get(cell, [""])[0] == "clock tree" and cell in cell_group and shares:
            power = sum(cell_group[cell].values())
            count = sum(shares.values())
            for unit, sinks in shares.items():
                tree_share[unit] += power * sinks / count

    # Banks
    bank_rows = []
    for name, bank in summary["banks"].items():
        flops = bank["flops"]
        power = sum(sum(cell_group[flop].values()) for flop in flops if flop in cell_group)
        clock_pins = sum(cell_group[flop]["clock_pins"] for flop in flops if flop in cell_group)
        fraction = bank["changes"] / bank["edges"] if bank["edges"] else 0.0
        bank_rows.append((power, name, len(flops), bank["rtl_bits"], bank["clock"], bank["changes"], fraction,
                          clock_pins, ",".join(bank["gates"]) or "-"))
    bank_rows.sort(key=lambda row: (-row[0], row[1]))

    def bit_text(bits, rtl_bits):
        return f"{bits}" if bits == rtl_bits else f"{bits}/{rtl_bits}"

    mw = 1e3
    lines = []
    database = arguments.database
    digest = sha256_of(database)
    lines.append(f"Power breakdown: {os.path.basename(database)}, typical corner typ_1p20V_25C")
    lines.append(f"  database     {database} (sha256 {digest[:16]})")
    lines.append(f"  parasitics   {arguments.parasitics}")
    edges = clocks.get("clk", {}).get("edges", 0)
    lines.append(f"  activity     RTL run {summary['run']}, {window / 1000.0:,.1f} us, {edges:,} clk cycles "
                 f"(simulation build {summary['build_s']:.0f} s, run {summary['run_s']:.1f} s)")
    counts = summary["counts"]
    lines.append(f"  annotated    {counts['flops']:,} flop outputs, {counts['data_pins'] - counts['flops']:,} SRAM, pad "
                 f"and tie pins, {counts['clock_pins']:,} clock tree pins; the timer propagated the rest")
    lines.append("")
    lines.append(f"Total {total * mw:8.3f} mW")

    # Sign-off
    signoff_line = f"Sign-off: no report {arguments.signoff_report}, so sign-off has no figure for this database"
    signoff_figures = None
    if os.path.isfile(arguments.signoff_report):
        signoff = json.load(open(arguments.signoff_report))
        hashes = [value for key, value in signoff.get("inputs", {}).items() if key.endswith(".def")]
        figure = signoff.get("figures", {}).get("power_mw")
        if digest in hashes and figure is not None:
            signoff_figures = signoff["figures"]
            difference = total * mw - figure
            signoff_line = (f"Sign-off {figure:8.3f} mW for the same DEF ({arguments.signoff_report}); this breakdown "
                            f"differs by {difference:+.3f} mW ({difference / figure * 100:+.1f}%)")
        else:
            signoff_line = (f"Sign-off has no figure for this database: no DEF in {arguments.signoff_report} has "
                            f"its sha256")
    lines.append(signoff_line)
    lines.append("")

    lines.append(f"{'Group':<48} {'mW':>8} {'%':>6}")
    for key, title in group_names:
        lines.append(f"{title:<48} {groups[key] * mw:8.3f} {groups[key] / total * 100:6.1f}")
    lines.append(f"{'Total':<48} {total * mw:8.3f} {100.0:6.1f}")
    lines.append("  (a) holds the clock cells' internal power and the wires they drive, and the wires from the")
    lines.append("  clock pads to the trees; (b) is the flops' internal power with every data pin held still;")
    lines.append("  (c) is the rest of the flops' internal power and their output wires.")
    lines.append("")

    lines.append(f"{'Unit':<20} {'mW':>8} {'%':>6} {'clk pins':>9} {'regs':>8} {'logic':>8} {'SRAM':>8} "
                 f"{'clock':>8} {'pads':>7} {'leak':>7} {'by fanout':>10} {'tree share':>11}")
    for unit in UNIT_ORDER + sorted(set(unit_power) - set(UNIT_ORDER)):
        if unit not in unit_power:
            continue
        row = unit_power[unit]
        lines.append(f"{unit:<20} {row['total'] * mw:8.3f} {row['total'] / total * 100:6.1f} "
                     f"{row['clock_pins'] * mw:9.3f} {row['registers'] * mw:8.3f} {row['logic'] * mw:8.3f} "
                     f"{row['sram'] * mw:8.3f} {row['clock'] * mw:8.3f} {row['pad'] * mw:7.3f} "
                     f"{row['leakage'] * mw:7.4f} {row['attributed'] * mw:10.3f} {tree_share[unit] * mw:11.3f}")
    lines.append("  Units by instance name: " + "; ".join(f"{unit}: {text}" for unit, text in UNIT_NOTES.items()))
    lines.append("  Cells without hierarchy in their names (synthesis' _N_ cells, repair and hold buffers) count")
    lines.append("  for the unit of the nearest named cell that they drive (column 'by fanout'). The clock")
    lines.append("  tree's row is shared out in the last column by the flops and SRAMs below each tree cell.")
    lines.append("")

    lines.append("Register banks of 8 bits or more, by power: fraction of their clock's cycles in which the bank")
    lines.append("takes a new value")
    lines.append(f"{'Bank':<52} {'bits':>7} {'clock':>8} {'cycles':>7} {'fraction':>9} {'mW':>7} {'clk pins':>8}  gate")
    for power, name, bits, rtl_bits, clock, changes, fraction, clock_pins, gates in bank_rows:
        if rtl_bits < 8:
            continue
        lines.append(f"{name:<52} {bit_text(bits, rtl_bits):>7} {clock:>8} {changes:7d} {fraction:9.5f} "
                     f"{power * mw:7.3f} {clock_pins * mw:8.3f}  {gates}")
    lines.append("  cycles: clock cycles with a new value; mW: the bank's flops, of it clk pins: group (b);")
    lines.append("  bits N/M: N flops in the netlist of M register bits in the RTL; gate: the clock gate nearest")
    lines.append("  to the bank's flops, '-' for flops on no gate. Every bank, smaller ones too, is in banks.tsv,")
    lines.append("  and every cell with its power in instances.tsv.")
    lines.append("")

    lines.append("Clock gates: fraction of their clock's cycles in which they open")
    lines.append(f"{'Gate':<52} {'master':<15} {'cycles':>7} {'fraction':>9} {'sinks':>6} {'tree cells':>10} "
                 f"{'mW':>7}")
    for instance, gate in sorted(summary["gates"].items()):
        fraction = gate["opens"] / gate["edges"] if gate["edges"] else 0.0
        tree = sum(sum(cell_group[cell].values()) for cell in gate["cells"] + [instance] if cell in cell_group)
        name = instance if gate["source"] == instance else f"{instance} (copy of {gate['source']})"
        lines.append(f"{name:<52} {gate['master']:<15} {gate['opens']:7d} {fraction:9.5f} {gate['sinks']:6d} "
                     f"{len(gate['cells']):10d} {tree * mw:7.3f}")
    lines.append("  mW: the gate and the tree cells below it, with their wires")
    lines.append("")

    # The timer's own grouping, as sign-off reports it
    timer_groups = collections.Counter()
    for instance, (master, internal, switching, leakage) in workload.items():
        kind = kinds[instance]
        label = {"sram": "macro", "pad": "pad", "clock": "clock"}.get(kind, "sequential" if kind in ("flop", "sequential")
                                                                     else "combinational")
        timer_groups[label] += internal + switching + leakage
    lines.append("The timer's grouping: " + ", ".join(f"{label} {timer_groups[label] * mw:.3f} mW" for label in
                                                   ("clock", "sequential", "combinational", "macro", "pad")))
    keys = ("clock", "sequential", "combinational", "macro", "pad")
    if signoff_figures and all(f"{key}_power_mw" in signoff_figures for key in keys):
        lines.append("  sign-off's, same DEF:  " + ", ".join(f"{key} {signoff_figures[f'{key}_power_mw']:.3f} mW"
                                                           for key in keys))
    lines.append("")

    lines.append("Notes")
    for note in summary["notes"]:
        lines.append(f"  {note}")
    if unreached:
        lines.append("  annotated pins that the timer's propagation never reaches, so that they and the logic they")
        lines.append(f"  alone drive have no activity: {len(unreached)}, "
                     + ", ".join(f"{name} ({wanted:.2e}/ns)" for name, wanted in unreached[:3])
                     + (" ..." if len(unreached) > 3 else ""))
    if differing:
        lines.append(f"  annotated pins that keep an activity of the timer's own: {len(differing)}, "
                     + ", ".join(f"{name} {density:.4f}/ns for {wanted:.4f}/ns" for name, density, wanted, origin
                                 in differing[:4]) + (" ..." if len(differing) > 4 else ""))
    lines.append("  The combinational logic's activity is the timer's propagation from the annotated registers,")
    lines.append("  SRAM outputs and pads, with inputs taken as independent and no glitches.")
    lines.append("")
    lines.append(f"Power breakdown: {total * mw:.3f} mW")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "report.txt"), "w") as stream:
        stream.write(text)

    # Every cell and every bank, for comparing two runs
    source = f"{os.path.basename(database)} (sha256 {digest[:16]}), typical corner"
    instance_group = {"flop": "registers", "clock": "clock", "sram": "sram", "pad": "pad"}
    with open(os.path.join(folder, "instances.tsv"), "w") as stream:
        stream.write(f"# Generated by scripts/power_breakdown.py report: power of every cell of {source}\n")
        stream.write("# group: clock (a), registers (b and c), logic (d), sram (e), pad (f) of report.txt\n")
        stream.write("\t".join(("instance", "cell", "unit", "group", "internal_w", "switching_w", "leakage_w",
                                "total_w")) + "\n")
        for instance, (master, internal, switching, leakage) in sorted(workload.items()):
            stream.write("\t".join([instance, master, units[instance][0], instance_group.get(kinds[instance], "logic")]
                                   + [f"{value:.6e}" for value in (internal, switching, leakage,
                                                                   internal + switching + leakage)]) + "\n")
    with open(os.path.join(folder, "banks.tsv"), "w") as stream:
        stream.write(f"# Generated by scripts/power_breakdown.py report: every register bank of {source}\n")
        stream.write("# bits N/M: N flops of M register bits; gate: nearest clock gate, '-' for none\n")
        stream.write("\t".join(("bank", "bits", "clock", "cycles", "fraction", "mw", "clock_pin_mw", "gate")) + "\n")
        for power, name, bits, rtl_bits, clock, changes, fraction, clock_pins, gates in bank_rows:
            stream.write("\t".join((name, bit_text(bits, rtl_bits), clock, str(changes), f"{fraction:.6f}",
                                    f"{power * mw:.6f}", f"{clock_pins * mw:.6f}", gates)) + "\n")
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("activity", help="simulate the workload and count register and pin activity")
    step.add_argument("--design", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--run", default="+test=workload")
    step.add_argument("--threads", type=int, default=4)
    step = commands.add_parser("annotate", help="match the activity to a netlist and write the timer's annotation")
    step.add_argument("--activity", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("report", help="groups, units, banks and gates from the timer's figures")
    step.add_argument("--dir", required=True)
    step.add_argument("--database", required=True)
    step.add_argument("--parasitics", required=True)
    step.add_argument("--signoff-report", required=True)
    arguments = parser.parse_args()
    {"activity": activity, "annotate": annotate, "report": report}[arguments.command](arguments)


if __name__ == "__main__":
    main()
