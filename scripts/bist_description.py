#!/usr/bin/env python3
"""Memory BIST description of plaice_top for product test, read from the RTL: TAP instruction codes and data
register lengths, the BIST_STATUS layout, the macro behind every fail bit, and the TCK sequence of one run."""

import argparse
import re
import sys
from pathlib import Path

# Core cycles that the tester allows for a run: the specification's limit from the synchronized start
RUN_LIMIT = 12000


class RtlError(Exception):
    pass


def source(rtl, name):
    path = Path(rtl) / name
    if not path.is_file():
        raise RtlError(f"missing file {path}")
    # Comments go, so that no commented connection is taken for a real one
    return re.sub(r"//[^\n]*", "", path.read_text())


def literal(text):
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip())
    if not match:
        raise RtlError(f"unparsed literal {text}")
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
    return width, int(digits, {"b": 2, "h": 16, "d": 10}[base])


def tap_registers(rtl):
    text = source(rtl, "top/plaice_tap.sv")
    instructions = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[3:0\]\s+IR_(\w+)\s*=\s*([^;]+);", text):
        instructions[name] = literal(value)[1]
    ir_width = re.search(r"logic\s*\[(\d+):0\]\s+ir\s*;", text)
    idcode = re.search(r"localparam\s+logic\s*\[31:0\]\s+IDCODE_VALUE\s*=\s*([^;]+);", text)
    if not instructions or not ir_width or not idcode:
        raise RtlError("plaice_tap.sv: no instruction codes, instruction register or IDCODE value")
    ir_width = int(ir_width.group(1)) + 1

    # Shift-DR: each instruction's slice of the shared shift register, and the default for every other code
    shift = re.search(r"state\s*==\s*SHIFT_DR\)\s*begin\s*case\s*\(ir\)(.*?)endcase", text, re.S)
    if not shift:
        raise RtlError("plaice_tap.sv: no Shift-DR case")
    lengths = {}
    default = None
    for label, target in re.findall(r"(\w+)\s*:\s*(dr_shift[^<]*)<=", shift.group(1)):
        slice_ = re.fullmatch(r"dr_shift\s*(?:\[(\d+)(?::(\d+))?\])?\s*", target)
        if not slice_:
            raise RtlError(f"plaice_tap.sv: unparsed shift target {target}")
        if slice_.group(1) is None:
            length = 32
        elif slice_.group(2) is None:
            length = 1
        else:
            length = int(slice_.group(1)) - int(slice_.group(2)) + 1
        if label == "default":
            default = length
        else:
            lengths[label.removeprefix("IR_")] = length
    if default is None:
        raise RtlError("plaice_tap.sv: Shift-DR has no default")

    # Capture-DR of BIST_STATUS: done_sync ? {bist_fail, 2'bXX} : {N'b0, 2'bYY}
    capture = re.search(r"IR_BIST_STATUS\s*:\s*dr_shift\[(\d+):0\]\s*<=\s*done_sync\s*\?\s*\{\s*bist_fail\s*,\s*"
                        r"([^}]+)\}\s*:\s*\{[^,]+,\s*([^}]+)\}\s*;", text)
    if not capture:
        raise RtlError("plaice_tap.sv: unparsed BIST_STATUS capture")
    flag_width, when_done = literal(capture.group(2))
    _, when_running = literal(capture.group(3))
    flags = {}
    for bit in range(flag_width):
        done_value, running_value = (when_done >> bit) & 1, (when_running >> bit) & 1
        if (done_value, running_value) == (1, 0):
            flags[bit] = "done"
        elif (done_value, running_value) == (0, 1):
            flags[bit] = "busy"
        else:
            raise RtlError(f"plaice_tap.sv: status bit {bit} is neither done nor busy")
    fail_width = re.search(r"input\s+logic\s*\[(\d+):0\]\s+bist_fail", text)
    status_length = int(capture.group(1)) + 1
    if not fail_width or int(fail_width.group(1)) + 1 + flag_width != status_length:
        raise RtlError("plaice_tap.sv: BIST_STATUS is not the fail flags above the done and busy bits")
    return {"ir_width": ir_width, "instructions": instructions, "lengths": lengths, "default_length": default,
            "idcode": literal(idcode.group(1))[1], "status_length": status_length, "flags": flags,
            "fail_low": flag_width, "fail_width": int(fail_width.group(1)) + 1}


def instances(text, module=None):
    """(module, instance, {port: expression}) of every instance, optionally of one module."""
    found = []
    pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(((?:\s*\.\w+\s*\([^()]*\)\s*,?)+)\s*\);"
    for match in re.finditer(pattern, text, re.M):
        if module and match.group(1) != module:
            continue
        ports = {port: expression.strip() for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        found.append((match.group(1), match.group(2), ports, match.start()))
    return found


def bits(expression, variables=None):
    """(name, lowest bit) of a net, a part-select or an indexed part-select."""
    expression = expression.replace(" ", "")
    for name, value in (variables or {}).items():
        expression = re.sub(rf"\b{name}\b", str(value), expression)
    match = re.fullmatch(r"(\w+)(?:\[([^\]]+)\])?", expression)
    if not match:
        raise RtlError(f"unparsed connection {expression}")
    if match.group(2) is None:
        return match.group(1), 0
    index = match.group(2)
    if "+:" in index:
        return match.group(1), eval(index.split("+:")[0], {"__builtins__": {}})
    return match.group(1), int(eval(index.split(":")[-1], {"__builtins__": {}}))


def march_flags(text):
    """{fail index expression evaluated: (march instance, rdata expression, loop variables)}"""
    flags = {}
    loops = []
    for match in re.finditer(r"^([ \t]*)for\s*\(genvar\s+(\w+)\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)[^)]*\)\s*begin",
                             text, re.M):
        close = re.compile(rf"^{match.group(1)}end\b", re.M).search(text, match.end())
        if not close:
            raise RtlError(f"unclosed generate loop over {match.group(2)}")
        loops.append((match.start(), close.start(), match.group(2), int(match.group(3)), int(match.group(4))))
    for module, name, ports, start in instances(text, "plaice_march"):
        loop = next((item for item in loops if item[0] < start < item[1]), None)
        values = [{}] if loop is None else [{loop[2]: value} for value in range(loop[3], loop[4])]
        for variables in values:
            target, index = bits(ports["fail"], variables)
            flags[(target, index)] = (name, ports["rdata"], variables)
    return flags


def rdata_sources(text, expression, variables):
    """The nets that a march's read data comes from, through a port-select assign if there is one."""
    name, low = bits(expression, variables)
    assign = re.search(rf"assign\s+{name}\s*=\s*([^;]+);", text)
    if not assign:
        return [(name, low)]
    return [(operand, low) for operand in re.findall(r"\b(\w+_rdata)\b", assign.group(1))]


def macro_for(parent, connection):
    """The SRAM wrapper instance in the parent whose read data port carries the given net."""
    for module, name, ports, _ in instances(parent):
        if not module.startswith("plaice_sram_"):
            continue
        for port in ("rdata", "a_rdata", "b_rdata"):
            if port in ports and bits(ports[port]) == connection:
                return name
    raise RtlError(f"no SRAM wrapper reads into {connection[0]}[{connection[1]}]")


def fail_map(rtl):
    """{status fail index: macro path}, from the top's result concatenation down to each wrapper."""
    top = source(rtl, "top/plaice_top.sv")
    top_bist = source(rtl, "top/plaice_top_bist.sv")
    engine = source(rtl, "engine/plaice_engine.sv")
    engine_bist = source(rtl, "engine/plaice_engine_bist.sv")

    result = re.search(r"fail\s*<=\s*\{\s*engine_fail\s*,\s*march_fail\s*\}\s*;", top_bist)
    march_width = re.search(r"logic\s*\[(\d+):0\]\s+march_fail\s*;", top_bist)
    if not result or not march_width:
        raise RtlError("plaice_top_bist.sv: the result is not {engine_fail, march_fail}")
    march_width = int(march_width.group(1)) + 1
    bist = instances(top, "plaice_top_bist")
    if len(bist) != 1 or bits(bist[0][2]["engine_fail"]) != ("engine_bist_fail", 0):
        raise RtlError("plaice_top.sv: engine_fail is not engine_bist_fail")

    macros = {}
    for (target, index), (march, rdata, variables) in march_flags(top_bist).items():
        if target != "march_fail":
            raise RtlError(f"plaice_top_bist.sv: {march} drives {target}")
        inner = rdata_sources(top_bist, rdata, variables)[0]
        outer = bits(bist[0][2][inner[0]])
        macros[index] = macro_for(top, (outer[0], outer[1] + inner[1]))

    engine_bists = instances(engine, "plaice_engine_bist")
    if len(engine_bists) != 1 or bits(engine_bists[0][2]["fail"]) != ("bist_fail", 0):
        raise RtlError("plaice_engine.sv: the engine's bist_fail is not its BIST's fail")
    engine_macros = {}
    for (target, index), (march, rdata, variables) in march_flags(engine_bist).items():
        if target != "fail":
            raise RtlError(f"plaice_engine_bist.sv: {march} drives {target}")
        names = set()
        for inner in rdata_sources(engine_bist, rdata, variables):
            names.add(macro_for(engine, bits(engine_bists[0][2][inner[0]])))
        if len(names) != 1:
            raise RtlError(f"plaice_engine_bist.sv: {march} reads {sorted(names)}")
        engine_macros[index] = names.pop()
    for module, name, ports, _ in instances(top, "plaice_engine"):
        net, low = bits(ports["bist_fail"])
        if net != "engine_bist_fail":
            raise RtlError(f"plaice_top.sv: {name} bist_fail goes to {net}")
        for index, macro in engine_macros.items():
            macros[march_width + low + index] = f"{name}/{macro}"
    if sorted(macros) != list(range(len(macros))):
        raise RtlError(f"fail flags {sorted(macros)} leave a gap")
    return macros


def march_length(rtl):
    """Operations of one March C- pass over a single-port macro: elements times operations times words."""
    text = source(rtl, "common/plaice_march.sv")
    single = re.search(r"assign\s+single_op\s*=\s*([^;]+);", text)
    last = re.search(r"run_end\s*=\s*element_end\s*&&\s*\(element\s*==\s*3'd(\d+)\)", text)
    width = re.search(r"parameter\s+int\s+ADDR_WIDTH\s*=\s*(\d+)", text)
    if not single or not last or not width:
        raise RtlError("plaice_march.sv: elements not found")
    elements = int(last.group(1)) + 1
    singles = len(re.findall(r"element\s*==\s*3'd\d+", single.group(1)))
    return (singles + 2 * (elements - singles)) << int(width.group(1))


def binary(value, width):
    return format(value, f"0{width}b")


def write(path, tap, macros, operations):
    codes = tap["instructions"]
    lengths = dict(tap["lengths"])
    for name in codes:
        lengths.setdefault(name, tap["default_length"])
    status_length = tap["status_length"]
    done_bit = next(bit for bit, name in tap["flags"].items() if name == "done")
    busy_bit = next(bit for bit, name in tap["flags"].items() if name == "busy")
    passed = 1 << done_bit
    running = 1 << busy_bit
    width = tap["ir_width"]
    lines = [
        "# Memory BIST of plaice_top, written by scripts/bist_description.py from rtl/top/plaice_tap.sv,",
        "# rtl/top/plaice_top.sv, rtl/top/plaice_top_bist.sv, rtl/engine/plaice_engine.sv,",
        "# rtl/engine/plaice_engine_bist.sv and rtl/common/plaice_march.sv",
        "#",
        "# instruction NAME CODE DR_LENGTH      (CODE as shifted, most significant bit first; TDI takes bit 0 first)",
        "# status BIT NAME [MACRO]              (BIST_STATUS, bit 0 shifts out first)",
        "# value NAME HEX                       (whole BIST_STATUS words)",
        "# step ...                             (the TCK sequence of one run, from any TAP state)",
        f"ir_length {width}",
        f"idcode {tap['idcode']:08X}",
    ]
    for name, code in sorted(codes.items(), key=lambda item: item[1]):
        lines.append(f"instruction {name} {binary(code, width)} {lengths[name]}")
    lines.append(f"instruction BYPASS {binary((1 << width) - 1, width)} {tap['default_length']}")
    lines.append(f"status_length {status_length}")
    lines.append(f"status {done_bit} done")
    lines.append(f"status {busy_bit} busy")
    for index, macro in sorted(macros.items()):
        lines.append(f"status {tap['fail_low'] + index} fail {macro}")
    lines += [
        f"value pass {passed:05X}",
        f"value running {running:05X}",
        "# A failing run reads done 1, busy 0 and a 1 in the fail bit of every failing macro.",
        f"run_limit {RUN_LIMIT}",
        f"# One March C- pass is {operations} operations on a 512-word macro. The two-port macros take a pass",
        f"# through each port, {2 * operations} operations, and set the run time.",
        f"march_operations {operations}",
        "step reset trst_n 0 tms 1",
        "step reset trst_n 1 tms 1 tck 5",
        "step idle tck 1",
        f"step ir BIST_CTRL {binary(codes['BIST_CTRL'], width)}",
        f"step dr {lengths['BIST_CTRL']} 0",
        f"step dr {lengths['BIST_CTRL']} 1",
        f"step ir BIST_STATUS {binary(codes['BIST_STATUS'], width)}",
        f"step dr {status_length} 0 expect running",
        f"step wait core_clk {RUN_LIMIT}",
        f"step dr {status_length} 0 expect pass",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        tap = tap_registers(args.rtl)
        macros = fail_map(args.rtl)
        if len(macros) != tap["fail_width"]:
            raise RtlError(f"{len(macros)} macros behind {tap['fail_width']} fail flags")
        for name in ("BIST_CTRL", "BIST_STATUS", "SCAN_MODE"):
            if name not in tap["instructions"]:
                raise RtlError(f"plaice_tap.sv: no instruction {name}")
        operations = march_length(args.rtl)
    except RtlError as error:
        print(f"bist_description: FAIL: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write(args.out, tap, macros, operations)
    print(f"bist_description: {len(tap['instructions']) + 1} instructions, {len(macros)} fail flags, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
