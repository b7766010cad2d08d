#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"

TOP = "polar_decoder"
WRAPPER = "power_top"
SCOPE = "power_top/tb/dut"
MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64"]
STDCELL_LIBS = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
THRESHOLD_TYPES = ["LVT", "SLVT", "RVT"]

IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 45.0
ACTIVITY_LIMIT_PCT = 95.0


class CheckFailed(Exception):
    pass


def typical_libraries():
    libraries = [LIB_DIR / name.format(vt=vt) for vt in THRESHOLD_TYPES for name in STDCELL_LIBS]
    libraries += [LIB_DIR / f"{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        raise CheckFailed("missing Liberty: " + ", ".join(missing))
    return libraries


# LIBERTY
# Only what a zero-delay model needs is kept: pin directions, functions and the
# ff, latch and statetable groups.
CELL_OPEN = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)"?\s*(?:,\s*"?([^",)]*)"?\s*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = list(CELL_OPEN.finditer(text))
        for number, opened in enumerate(starts):
            name = opened.group(1)
            if name not in wanted or name in cells:
                continue
            stop = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[opened.end():stop])
    return cells


def read_cell(name, text):
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": None}
    depth = 1
    group = None
    lines = iter(text.splitlines())
    for line in lines:
        # statetable rows continue over backslash-ended lines
        while line.rstrip().endswith("\\"):
            line = line.rstrip()[:-1] + " " + next(lines, "")
        opened = GROUP_OPEN.match(line)
        if opened and depth == 1:
            kind, first, second = opened.groups()
            if kind in ("pin", "ff", "latch", "statetable"):
                group = {"kind": kind, "names": (first.strip(), (second or "").strip())}
                if kind == "pin":
                    cell["pins"][group["names"][0]] = group
                else:
                    cell[kind] = group
                table = re.search(r'table\s*:\s*"([^"]*)"', line)
                if table:
                    group["table"] = table.group(1)
            elif kind in ("bus", "bundle"):
                cell["unsupported"] = kind
        elif not opened and group is not None and depth == 2:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.groups()
                group[key] = value.strip()
        depth += line.count("{") - line.count("}")
        if depth < 2:
            group = None
        if depth < 1:
            break
    return cell


# BOOLEAN FUNCTIONS
# Precedence as OpenSTA reads Liberty: ! and ' bind tightest, then ^, then
# & or *, then | or +. Juxtaposed operands are an AND.
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[()!'^&*|+])")


def liberty_to_verilog(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckFailed(f"cannot read Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckFailed(f"unbalanced Liberty function '{text}'")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckFailed(f"cannot read Liberty function '{text}'")
        else:
            result = token
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if peek() is not None:
        raise CheckFailed(f"cannot read Liberty function '{text}'")
    return expression


# CELL MODELS
def edge_of(expression, name):
    expression = expression.strip()
    if re.fullmatch(r"[A-Za-z_]\w*", expression):
        return f"posedge {expression}", ""
    inverted = re.fullmatch(r"!\s*([A-Za-z_]\w*)", expression)
    if inverted:
        return f"negedge {inverted.group(1)}", ""
    return f"posedge {name}", f"  wire {name} = {liberty_to_verilog(expression)};\n"


def storage_model(group, clocked):
    state, inverse = group["names"]
    lines = ["  /*verilator tracing_off*/\n", f"  reg {state};\n"]
    if inverse:
        lines.append(f"  wire {inverse};\n")
    clear = group.get("clear")
    preset = group.get("preset")
    if clear:
        lines.append(f"  wire power_clear = {liberty_to_verilog(clear)};\n")
    if preset:
        lines.append(f"  wire power_preset = {liberty_to_verilog(preset)};\n")
    both_value = {"L": "1'b0", "H": "1'b1"}
    first = both_value.get(group.get("clear_preset_var1", "L"), "1'b0")
    second = both_value.get(group.get("clear_preset_var2", "L"), "1'b0")

    if clocked:
        edge, wire = edge_of(group["clocked_on"], "power_clock")
        lines.append(wire)
        events = [edge] + (["posedge power_clear"] if clear else []) + (["posedge power_preset"] if preset else [])
        lines.append(f"  always @({' or '.join(events)})\n")
        assign = "<="
        update = liberty_to_verilog(group["next_state"])
    else:
        lines.append("  always_latch\n")
        assign = "="
        update = liberty_to_verilog(group["data_in"])
    branches = []
    if clear and preset:
        branches.append(f"if (power_clear && power_preset) {state} {assign} {first};")
    if clear:
        branches.append(f"if (power_clear) {state} {assign} 1'b0;")
    if preset:
        branches.append(f"if (power_preset) {state} {assign} 1'b1;")
    if clocked:
        branches.append(f"{state} {assign} {update};")
    else:
        branches.append(f"if ({liberty_to_verilog(group['enable'])}) {state} {assign} {update};")
    lines.append("    " + "\n    else ".join(branches) + "\n")
    if inverse:
        if clear and preset:
            lines.append(f"  assign {inverse} = (power_clear && power_preset) ? {second} : ~{state};\n")
        else:
            lines.append(f"  assign {inverse} = ~{state};\n")
    lines.append("  /*verilator tracing_on*/\n")
    return "".join(lines)


def statetable_model(group):
    inputs = group["names"][0].split()
    node = group["names"][1].strip()
    rows = [row.strip() for row in group["table"].split(",") if row.strip()]
    lines = ["  /*verilator tracing_off*/\n", f"  reg {node};\n", "  always_latch begin\n"]
    levels = {"L": "1'b0", "H": "1'b1"}
    first = True
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise CheckFailed(f"cannot read statetable row '{row}'")
        terms = [f"{name} == {levels[value]}" for name, value in zip(inputs, fields[0]) if value in levels]
        terms += [f"{node} == {levels[value]}" for value in fields[1] if value in levels]
        nxt = fields[2][0]
        condition = " && ".join(terms) if terms else "1'b1"
        keyword = "if" if first else "else if"
        first = False
        if nxt in levels:
            lines.append(f"    {keyword} ({condition}) {node} = {levels[nxt]};\n")
        elif nxt == "N":
            lines.append(f"    {keyword} ({condition}) begin end\n")
        else:
            raise CheckFailed(f"statetable value '{nxt}' is not modelled")
    lines.append("  end\n  /*verilator tracing_on*/\n")
    return "".join(lines)


def cell_model(cell):
    if cell.get("unsupported"):
        raise CheckFailed(f"{cell['name']}: {cell['unsupported']} pins are not modelled")
    ports = []
    body = []
    for name, pin in cell["pins"].items():
        direction = pin.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise CheckFailed(f"{cell['name']}/{name}: direction {direction} is not modelled")
        if pin.get("three_state"):
            raise CheckFailed(f"{cell['name']}/{name}: three-state output is not modelled")
        ports.append(f"{direction} {name}")
        if direction == "output":
            function = pin.get("function") or pin.get("state_function")
            if not function:
                raise CheckFailed(f"{cell['name']}/{name}: output without a function")
            body.append(f"  assign {name} = {liberty_to_verilog(function)};\n")
    if cell["ff"]:
        body.insert(0, storage_model(cell["ff"], clocked=True))
    elif cell["latch"]:
        body.insert(0, storage_model(cell["latch"], clocked=False))
    elif cell["statetable"]:
        body.insert(0, statetable_model(cell["statetable"]))
    return f"module {cell['name']} ({', '.join(ports)});\n{''.join(body)}endmodule\n\n"


# NETLIST
def netlist_cell_types(netlist):
    text = netlist.read_text()
    defined = set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
    if TOP not in defined:
        raise CheckFailed(f"{netlist} defines no module {TOP}")
    used = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    used -= {"module", "input", "output", "inout", "wire", "assign"}
    used -= defined
    unconnected = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;", text, re.M))
    return used, unconnected


def write_cell_models(netlist, path):
    used, unconnected = netlist_cell_types(netlist)
    standard = sorted(used - set(MACROS))
    cells = read_liberty_cells(typical_libraries(), set(standard))
    models = []
    for name in standard:
        if name in cells:
            models.append(cell_model(cells[name]))
        elif name in unconnected:
            # taps, fillers and decaps have no Liberty view and no signal pins
            models.append(f"module {name} ();\nendmodule\n\n")
        else:
            raise CheckFailed(f"cell {name} is in the netlist but in no typical Liberty file")
    path.write_text("".join(models))
    return standard


# SIMULATION
def run_logged(command, log, cwd, timeout):
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckFailed(f"cannot run {command[0]}: {error}")
    return result.returncode, time.time() - started


def build_simulation(netlist, build, threads, timeout):
    models = build / "cells.v"
    standard = write_cell_models(netlist, models)
    print(f"POWER cells: {len(standard)} standard-cell types modelled from the typical Liberty")

    # The bench's own variables stay out of the trace, and the design below it stays in.
    config = build / "trace.vlt"
    config.write_text(f'`verilator_config\ntracing_off -scope "{WRAPPER}" -levels 1\n'
                      f'tracing_off -scope "{WRAPPER}.tb" -levels 1\n')
    sources = [str(config), str(ROOT / "tests" / "power_top.sv"), str(ROOT / "tb" / "polar_decoder_tb.sv"),
               str(netlist.resolve()), str(models)] + [str(path) for path in sorted((ROOT / "models").glob("*.sv"))]
    # Gate optimization is off because, with tracing on, it makes Verilator 5.046 stop
    # with an internal error (V3Localize) at a forked task of the bench. The
    # declarations of the trace are compiled at -O0, which takes minutes instead of hours.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", WRAPPER,
               "--trace-vcd", "--trace-underscore", "-fno-gate", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wwarn-UNDRIVEN", "-j", str(threads), "-Mdir", str(build / "obj"), "-o", "power_sim",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"] + sources
    binary = build / "obj" / "power_sim"

    # A build of the same sources is used again, because a netlist takes long to compile.
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = build / "obj" / "power_sim.sources"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"POWER build: {binary} reused, its sources are unchanged")
        return binary
    stamp.unlink(missing_ok=True)
    code, seconds = run_logged(command, build / "verilator.log", ROOT, timeout)
    if code != 0 or not binary.is_file():
        raise CheckFailed(f"Verilator build failed (exit {code}), see {build / 'verilator.log'}")
    # Verilator holds a net with no driver at 0, whatever it stood for. OpenROAD
    # writes a constant that has no tie cell as such a net.
    undriven = re.findall(r"^%Warning-UNDRIVEN: " + re.escape(str(netlist.resolve())) + r":\d+:\d+: (.*)$",
                          (build / "verilator.log").read_text(errors="replace"), re.M)
    if undriven:
        raise CheckFailed(f"{len(undriven)} netlist nets have no driver, first: {undriven[0]}")
    stamp.write_text(digest.hexdigest())
    print(f"POWER build: {seconds:.0f} s")
    return binary


FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)\s*$", re.M)


def bench_result(log, run):
    text = Path(log).read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text or "%Error" in text:
        raise CheckFailed(f"run {run} did not pass on the netlist, see {log}")
    figures = {name: int(value) for name, value in FIGURE.findall(text)}
    window = []
    for edge in ("from", "to"):
        key = f"{run}_{edge}_ns"
        if key not in figures:
            raise CheckFailed(f"run {run} printed no FIGURE {key}, see {log}")
        window.append(figures[key])
    if window[1] <= window[0]:
        raise CheckFailed(f"run {run} has an empty window {window[0]} to {window[1]} ns")
    return tuple(window)


def run_parallel(jobs, threads, timeout):
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM))
    pending = list(jobs)
    running = []
    seconds = {}
    try:
        while pending or running:
            while pending and len(running) < threads:
                name, command, log = pending.pop(0)
                stream = open(log, "w")
                try:
                    process = subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                               env=environment)
                except OSError as error:
                    stream.close()
                    raise CheckFailed(f"cannot run {command[0]}: {error}")
                running.append((name, command, log, process, stream, time.time()))
            time.sleep(1)
            for job in list(running):
                name, command, log, process, stream, begun = job
                if process.poll() is None:
                    if time.time() - begun > timeout:
                        raise CheckFailed(f"{Path(command[0]).name} on {name} timed out after {timeout} s, see {log}")
                    continue
                running.remove(job)
                stream.close()
                if process.returncode != 0:
                    raise CheckFailed(f"{Path(command[0]).name} on {name} exited with {process.returncode}, see {log}")
                seconds[name] = time.time() - begun
    finally:
        for name, command, log, process, stream, begun in running:
            process.kill()
            process.wait()
            stream.close()
    return seconds


def trim_dump(path, to_ns):
    # Verilator has no $dumpoff, so the dump is cut at the window's last time stamp.
    limit = to_ns * 1000
    size = path.stat().st_size
    with open(path, "r+b") as stream:
        header = stream.read(min(size, 1 << 26))
        start = header.find(b"$enddefinitions")
        if start < 0:
            raise CheckFailed(f"{path} has no VCD header")

        def stamp_after(offset):
            stream.seek(offset)
            chunk = stream.read(1 << 16)
            while True:
                found = chunk.find(b"\n#")
                if found >= 0:
                    end = chunk.find(b"\n", found + 1)
                    if end < 0:
                        chunk += stream.read(1 << 16)
                        continue
                    return offset + found + 1, int(chunk[found + 2:end])
                if stream.tell() >= size:
                    return size, None
                offset += len(chunk) - 1
                chunk = chunk[-1:] + stream.read(1 << 16)

        low, high = start, size
        while low < high:
            middle = (low + high) // 2
            line, stamp = stamp_after(middle)
            if stamp is None or stamp >= limit:
                high = middle
            else:
                low = middle + 1
        cut, stamp = stamp_after(low)
        if stamp is None:
            raise CheckFailed(f"{path} ends before the window does")
        if stamp < limit:
            raise CheckFailed(f"cannot find the end of the window in {path}")
        stream.truncate(cut)
        stream.seek(cut)
        stream.write(f"#{limit}\n".encode())
    return cut


def simulate(binary, runs, build, threads, timeout):
    jobs = [(run, [str(binary), f"+test={run}"], build / f"{run}.window.log") for run in runs]
    seconds = run_parallel(jobs, threads, timeout)
    windows = {run: bench_result(build / f"{run}.window.log", run) for run in runs}
    for run in runs:
        print(f"POWER {run}: window {windows[run][0]} to {windows[run][1]} ns, first run {seconds[run]:.0f} s")

    # Zero-delay cells keep the netlist cycle-exact, so the second run has the same window.
    dumps = {run: build / f"{run}.vcd" for run in runs}
    jobs = []
    for run in runs:
        dumps[run].unlink(missing_ok=True)
        jobs.append((run, [str(binary), f"+test={run}", f"+power_vcd={dumps[run]}",
                           f"+power_from_ns={windows[run][0]}", f"+power_to_ns={windows[run][1]}"],
                     build / f"{run}.dump.log"))
    seconds = run_parallel(jobs, threads, timeout)
    for run in runs:
        log = build / f"{run}.dump.log"
        if bench_result(log, run) != windows[run]:
            raise CheckFailed(f"run {run} moved its window between the two simulations, see {log}")
        if not dumps[run].is_file():
            raise CheckFailed(f"run {run} wrote no {dumps[run]}")
        size = trim_dump(dumps[run], windows[run][1])
        print(f"POWER {run}: dump {size / 1e6:.0f} MB, dump run {seconds[run]:.0f} s")
    return dumps


# POWER
PARASITIC_CHECK = """
# PARASITIC COVERAGE
# A driver without parasitics only counts when its net has loads, which leaves
# out unused macro outputs.
sta::redirect_file_begin {unannotated}
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set missing 0
set stream [open {unannotated}]
foreach line [split [read $stream] "\\n"] {{
  set name [string trim $line]
  if {{$name eq "" || [string match "Found *" $name]}} {{ continue }}
  set pin [sta::find_pin $name]
  if {{$pin eq "" || $pin eq "NULL"}} {{ incr missing; continue }}
  set loads 0
  set net [$pin net]
  if {{($net eq "" || $net eq "NULL") && [$pin is_top_level_port]}} {{ set net [sta::find_net $name] }}
  if {{$net ne "" && $net ne "NULL"}} {{
    set pins [$net pin_iterator]
    while {{[$pins has_next]}} {{ if {{[[$pins next] is_load]}} {{ incr loads }} }}
    $pins finish
  }}
  if {{$loads > 0}} {{ incr missing }}
}}
close $stream
puts "POWER PARASITICS MISSING $missing"
"""


def power_script(netlist, odb, spef, dump, script, libraries=None):
    lines = ["# LIBRARIES"] + [f"read_liberty {path}" for path in libraries or typical_libraries()]

    lines += ["", "# DESIGN"]
    if odb:
        lines.append(f"read_db {odb}")
    else:
        lines += [f"read_verilog {netlist.resolve()}", f"link_design {TOP}"]
    if spef:
        # A routed netlist has its tree, so the constraints take propagated clocks.
        lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {ROOT / 'flow/constraints/func.sdc'}")

    if spef or odb:
        lines += ["", "# PARASITICS"]
    if spef:
        lines.append(f"read_spef {spef}")
    elif odb:
        # Clock nets are estimated with propagated clocks, and the clocks are then
        # ideal again, because an unbuffered clock net would have slews of nanoseconds.
        lines += [f"source {ROOT / 'flow/scripts/layer_rc.tcl'}", "set_propagated_clock [all_clocks]",
                  "estimate_parasitics -placement", "unset_propagated_clock [all_clocks]"]
    if spef or odb:
        lines.append(PARASITIC_CHECK.format(unannotated=dump.with_suffix(".parasitics.txt")))

    lines += [
        "# ACTIVITY",
        f"read_vcd -scope {SCOPE} {dump}",
        'puts "POWER ANNOTATION BEGIN"',
        "report_activity_annotation",
        'puts "POWER ANNOTATION END"',
        f"sta::redirect_file_begin {dump.with_suffix('.unannotated.txt')}",
        "report_activity_annotation -report_unannotated",
        "sta::redirect_file_end",
        "",
        "# POWER",
        'puts "POWER TOTAL BEGIN"',
        "report_power -digits 6",
        'puts "POWER TOTAL END"',
        'set macros [get_cells -filter "ref_name =~ fake*"]',
        'puts "POWER MACRO COUNT [llength $macros]"',
        'puts "POWER MACROS BEGIN"',
        "report_power -digits 6 -instances $macros",
        'puts "POWER MACROS END"',
        'puts "POWER SCRIPT END"',
    ]
    script.write_text("\n".join(lines) + "\n")


def section(text, name, log):
    match = re.search(rf"^POWER {name} BEGIN\n(.*?)^POWER {name} END$", text, re.M | re.S)
    if not match:
        raise CheckFailed(f"no {name.lower()} section in {log}")
    return match.group(1)


NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def read_power(log, expect_parasitics):
    text = Path(log).read_text(errors="replace")
    if "POWER SCRIPT END" not in text:
        raise CheckFailed(f"power analysis stopped early, see {log}")
    errors = [line for line in text.splitlines() if re.match(r"^\[?(Error|ERROR)", line)]
    if errors:
        raise CheckFailed(f"power analysis reported '{errors[0]}', see {log}")

    # one row for each origin of pin activity
    origins = {}
    for line in section(text, "ANNOTATION", log).splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            origins[fields[0]] = int(fields[1])
        elif line.strip():
            raise CheckFailed(f"cannot read the annotation line '{line.strip()}' in {log}")
    if "vcd" not in origins:
        raise CheckFailed(f"no pin took its activity from the dump, see {log}")
    annotated = origins["vcd"]
    unannotated = sum(origins.values()) - annotated

    total = section(text, "TOTAL", log)
    match = re.search(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", total, re.M)
    if not match:
        raise CheckFailed(f"no Total line in the power report of {log}")
    total_w = float(match.group(4))

    parasitics = re.search(r"^POWER PARASITICS MISSING (\d+)$", text, re.M)
    if expect_parasitics and not parasitics:
        raise CheckFailed(f"no parasitic coverage in {log}")
    if parasitics and int(parasitics.group(1)) > 0:
        raise CheckFailed(f"{parasitics.group(1)} loaded nets have no parasitics, see {log}")

    count = re.search(r"^POWER MACRO COUNT (\d+)$", text, re.M)
    if not count or int(count.group(1)) != 8:
        raise CheckFailed(f"expected 8 macros in the netlist, see {log}")
    macros = section(text, "MACROS", log)
    macro_w = 0.0
    rows = 0
    for line in macros.splitlines():
        fields = line.split()
        if len(fields) == 5 and all(re.fullmatch(NUMBER, field) for field in fields[:4]):
            macro_w += float(fields[3])
            rows += 1
    if rows != 8:
        raise CheckFailed(f"read {rows} macro rows instead of 8 in {log}")
    return {"total": total_w, "macros": macro_w, "cells": total_w - macro_w,
            "annotated": annotated, "unannotated": unannotated}


def analyse(runs, dumps, netlist, odb, spef, build, threads, timeout):
    tool = shutil.which("openroad" if odb else "sta")
    jobs = []
    for run in runs:
        script = build / f"{run}.power.tcl"
        power_script(netlist, odb, spef, dumps[run], script)
        jobs.append((run, [tool, "-no_splash", "-exit", str(script)], build / f"{run}.power.log"))
    seconds = run_parallel(jobs, threads, timeout)
    results = {}
    for run in runs:
        results[run] = read_power(build / f"{run}.power.log", bool(spef or odb))
        results[run]["seconds"] = seconds[run]
    return results


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description="Idle and partial-load standard-cell power against full load, from gate-level activity.")
    parser.add_argument("netlist", type=Path, help="gate-level netlist written by OpenROAD (write_verilog)")
    parser.add_argument("--spef", action="append", default=[], metavar="[CORNER=]FILE",
                        help="parasitics, one per corner; the typical corner's is read")
    parser.add_argument("--odb", type=Path,
                        help="placed database of the same netlist, for estimate_parasitics -placement when no SPEF is given")
    parser.add_argument("--runs", nargs=3, default=["full_load", "partial_load", "idle"],
                        metavar=("FULL", "PARTIAL", "IDLE"), help="bench runs for full load, partial load and idle")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "power")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool call")
    arguments = parser.parse_args()

    try:
        if not arguments.netlist.is_file():
            raise CheckFailed(f"no netlist {arguments.netlist}")
        spef = None
        if arguments.spef:
            corners = dict(item.split("=", 1) if "=" in item else ("", item) for item in arguments.spef)
            typical = [file for corner, file in corners.items() if re.fullmatch(r"(?i)typ\w*|tt\w*|", corner)]
            if len(typical) != 1:
                raise CheckFailed("give exactly one SPEF for the typical corner (typical=FILE)")
            spef = Path(typical[0]).resolve()
            if not spef.is_file():
                raise CheckFailed(f"no SPEF {spef}")
        odb = arguments.odb.resolve() if arguments.odb else None
        if odb and not odb.is_file():
            raise CheckFailed(f"no database {odb}")
        if spef and odb:
            raise CheckFailed("give either a SPEF or a database for estimated parasitics, not both")
        for tool in ["verilator", "openroad" if odb else "sta"]:
            if shutil.which(tool) is None:
                raise CheckFailed(f"{tool} is not installed")
        build = arguments.build.resolve()
        build.mkdir(parents=True, exist_ok=True)
        if spef:
            print(f"POWER parasitics: {spef}")
        elif odb:
            print(f"POWER parasitics: estimated from the placement of {odb}")
        else:
            print("POWER parasitics: none, pin loads only")

        full, partial, idle = arguments.runs
        binary = build_simulation(arguments.netlist, build, arguments.threads, arguments.timeout)
        dumps = simulate(binary, arguments.runs, build, arguments.threads, arguments.timeout)
        results = analyse(arguments.runs, dumps, arguments.netlist, odb, spef, build,
                          arguments.threads, arguments.timeout)

        failures = []
        for run in arguments.runs:
            result = results[run]
            pins = result["annotated"] + result["unannotated"]
            share = 100.0 * result["annotated"] / pins if pins else 0.0
            print(f"POWER {run}: standard cells {result['cells'] * 1e3:.3f} mW "
                  f"(total {result['total'] * 1e3:.3f} mW, macros {result['macros'] * 1e3:.3f} mW), "
                  f"activity on {share:.1f} % of {pins} pins, analysis {result['seconds']:.0f} s")
            if share < ACTIVITY_LIMIT_PCT:
                failures.append(f"{run} has activity on {share:.1f} % of pins, under {ACTIVITY_LIMIT_PCT:.0f} %")
        if results[full]["cells"] <= 0:
            raise CheckFailed(f"full-load standard-cell power is {results[full]['cells']} W")
        for run, limit in ((idle, IDLE_LIMIT_PCT), (partial, PARTIAL_LIMIT_PCT)):
            ratio = 100.0 * results[run]["cells"] / results[full]["cells"]
            verdict = "within" if ratio <= limit else "over"
            print(f"POWER RATIO {run} / {full}: {ratio:.1f} %, {verdict} the limit of {limit:.0f} %")
            if ratio > limit:
                failures.append(f"{run} at {ratio:.1f} % of {full}, over {limit:.0f} %")
    except CheckFailed as error:
        print(f"POWER RATIO FAIL: {error}")
        return 1
    except Exception as error:
        print(f"POWER RATIO FAIL: {type(error).__name__}: {error}")
        return 1

    if failures:
        for failure in failures:
            print(f"POWER RATIO FAIL: {failure}")
        return 1
    print("POWER RATIO PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
