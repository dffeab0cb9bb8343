#!/usr/bin/env python3
# ======================================================================
#  tap_map.py
#  TAP instruction map from the RTL, held to the testbench
# ======================================================================

import argparse
import os
import re


def fail(message):
    raise SystemExit(f"tap_map: {message}")


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return re.sub(r"//[^\n]*", "", text)


def one(pattern, text, what, path, flags=0):
    found = re.findall(pattern, text, flags)
    if len(found) != 1:
        fail(f"{path}: {len(found)} matches for {what}, not one")
    return found[0]


def literal(text, path):
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip())
    if not match:
        fail(f"{path}: '{text}' is not a sized literal")
    width, base, digits = match.groups()
    value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
    if value >= 1 << int(width):
        fail(f"{path}: '{text}' does not fit its width")
    return int(width), value


def width_of(declaration):
    """Width of a range such as [98:0]."""
    match = re.fullmatch(r"\[(\d+):0\]", declaration)
    if not match:
        fail(f"range {declaration} is not [N:0]")
    return int(match.group(1)) + 1


# ----------------------------------------------------------------------
# TAP
# ----------------------------------------------------------------------

def read_tap(path):
    text = read(path)
    tap = {}

    ir_range = one(r"logic\s+(\[\d+:0\])\s+instruction_shift\s*;", text, "the instruction shift register", path)
    tap["ir_length"] = width_of(ir_range)

    codes = {}
    for name, value in re.findall(r"localparam\s+logic\s+\[\d+:0\]\s+IR_(\w+)\s*=\s*([^;]+);", text):
        width, code = literal(value, path)
        if width != tap["ir_length"]:
            fail(f"{path}: IR_{name} is {width} bits, the instruction register {tap['ir_length']}")
        codes[name] = code
    if "CAPTURE" not in codes:
        fail(f"{path}: no IR_CAPTURE")
    capture = one(r"state\s*==\s*CAPTURE_IR\)\s*begin\s*instruction_shift\s*<=\s*IR_(\w+)\s*;", text,
                  "the Capture-IR load", path)
    tap["ir_capture"] = codes.pop(capture)

    reset = one(r"if\s*\(!trst_n\)\s*begin\s*instruction\s*<=\s*IR_(\w+)\s*;", text, "the instruction reset", path)
    reset_state = one(r"state\s*==\s*TEST_LOGIC_RESET\)\s*begin\s*instruction\s*<=\s*IR_(\w+)\s*;", text,
                      "the instruction load in Test-Logic-Reset", path)
    if reset != reset_state:
        fail(f"{path}: trst_n loads IR_{reset}, Test-Logic-Reset IR_{reset_state}")
    tap["reset_instruction"] = reset

    # Instructions with a register of their own
    selects = dict((signal, name) for signal, name in
                   re.findall(r"assign\s+(select_\w+)\s*=\s*instruction\s*==\s*IR_(\w+)\s*;", text))
    data_range = one(r"logic\s+(\[\d+:0\])\s+data_shift\s*;", text, "the data shift register", path)
    data_width = width_of(data_range)
    registers = {}
    for signal, name in selects.items():
        if name not in codes:
            fail(f"{path}: {signal} decodes IR_{name}, which is not defined")
        shift = one(r"state\s*==\s*SHIFT_DR\s*&\s*" + signal + r"\)\s*begin\s*data_shift(\[\d+:0\])?\s*<=\s*"
                    r"\{tdi,\s*data_shift\[(\d+):1\]\}\s*;", text, f"the shift of {signal}", path)
        length = int(shift[1]) + 1
        if shift[0] and width_of(shift[0]) != length:
            fail(f"{path}: the shift of {signal} does not cover {shift[0]}")
        if length > data_width:
            fail(f"{path}: {signal} shifts {length} bits of a {data_width}-bit register")
        source = one(r"state\s*==\s*CAPTURE_DR\s*&\s*" + signal + r"\)\s*begin\s*data_shift\s*<=\s*([^;]+);", text,
                     f"the capture of {signal}", path)
        registers[name] = {"length": length, "capture": source.strip()}
    tdo_select = one(r"state\s*==\s*SHIFT_DR\s*&\s*\(([^)]*)\)\)\s*begin\s*tdo\s*<=\s*data_shift\[0\]\s*;", text,
                     "the tdo multiplexer", path)
    if sorted(part.strip() for part in tdo_select.split("|")) != sorted(selects):
        fail(f"{path}: tdo shows data_shift for {tdo_select}, not for every select")
    one(r"else\s+if\s*\(state\s*==\s*SHIFT_DR\)\s*begin\s*bypass\s*<=\s*tdi\s*;", text, "the bypass shift", path)
    one(r"else\s+if\s*\(state\s*==\s*CAPTURE_DR\)\s*begin\s*bypass\s*<=\s*1'b0\s*;", text, "the bypass capture", path)
    one(r"(tdo\s*<=\s*bypass\s*;)", text, "tdo from the bypass register", path)

    # IDCODE value and its capture
    idcode = one(r"localparam\s+logic\s+\[31:0\]\s+IDCODE\s*=\s*([^;]+);", text, "the IDCODE value", path)
    tap["idcode"] = literal(idcode, path)[1]
    for name, register in registers.items():
        if "IDCODE" in register["capture"]:
            padding = re.fullmatch(r"\{(\d+)'d0,\s*IDCODE\}", register["capture"])
            if not padding or int(padding.group(1)) + 32 != data_width or register["length"] != 32:
                fail(f"{path}: IDCODE capture '{register['capture']}' is not 32 bits at the bottom")
            register["kind"] = "idcode"
        elif "bist_status" in register["capture"]:
            status = re.fullmatch(r"(\w+)\s*\?\s*bist_status\s*:\s*'0", register["capture"])
            if not status:
                fail(f"{path}: BIST capture '{register['capture']}' is not read")
            register["kind"] = "bist"
            register["qualifier"] = status.group(1)
        else:
            fail(f"{path}: capture '{register['capture']}' of IR_{name} is not read")

    status_range = one(r"input\s+logic\s+(\[\d+:0\])\s+bist_status", text, "the BIST status input", path)
    tap["status_width"] = width_of(status_range)

    # Test mode and BIST start
    tap["test_mode"] = one(r"test_mode\s*<=\s*instruction_shift\s*==\s*IR_(\w+)\s*;", text,
                           "the test mode decode", path)
    start = one(r"state\s*==\s*UPDATE_DR\s*&\s*(select_\w+)\)\s*begin\s*bist_start\s*<=\s*data_shift\[(\d+)\]\s*;",
                text, "the BIST start update", path)
    tap["start"] = (selects[start[0]], int(start[1]))
    one(r"(tdo\s*<=\s*1'b0\s*;\s*end\s*else\s+if\s*\(state\s*==\s*SHIFT_IR\))", text, "the tdo reset", path)
    one(r"(always_ff\s*@\(negedge\s+tck\s+or\s+negedge\s+trst_n\)\s*begin\s*if\s*\(!trst_n\)\s*begin\s*tdo)", text,
        "tdo on the falling edge", path)
    tap["codes"] = codes
    tap["registers"] = registers
    return tap


# ----------------------------------------------------------------------
# BIST status fields and macro numbers
# ----------------------------------------------------------------------

def read_status(path):
    text = read(path)
    macros = int(one(r"localparam\s+int\s+MACROS\s*=\s*(\d+)\s*;", text, "MACROS", path))
    step, fields = one(r"assign\s+bist_status\[(\d+)\*m\s*\+:\s*\d+\]\s*=\s*\{([^}]*)\}\s*;", text,
                       "the status assignment", path)
    widths = []
    for field in reversed([part.strip() for part in fields.split(",")]):
        name = re.sub(r"\[m\]$", "", field)
        declared = one(r"logic\s+(?:\[MACROS-1:0\])?(\[\d+:0\])?\s+" + name + r"\s*;", text,
                       f"the declaration of {name}", path)
        widths.append((name, width_of(declared) if declared else 1))
    if sum(width for _, width in widths) != int(step):
        fail(f"{path}: status fields of {sum(width for _, width in widths)} bits in a step of {step}")
    return macros, int(step), widths


def instances(text):
    """(module, instance, port connections) of each instance in a module body."""
    pattern = re.compile(r"^\s*(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\((\s*\..*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(text):
        module, name, body = match.groups()
        if module in ("module", "assign", "if", "else", "always_ff", "always_comb", "for", "case", "begin"):
            continue
        ports = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        yield module, name, ports


def macro_map(rtl, top):
    """Macro number to (instance path, macro cell), from the bist_error wiring."""
    found = {}

    def walk(module, path, low):
        source = os.path.join(rtl, module + ".sv")
        text = read(source)
        children = [child for child in instances(text)
                    if ("bist_error" in child[2] and child[0] != "fpr_mbist") or child[1] == "u_macro"]
        macros = [child for child in children if child[1] == "u_macro"]
        if macros:
            if len(macros) != 1:
                fail(f"{source}: {len(macros)} macros")
            found[low] = (".".join(path + ["u_macro"]), macros[0][0])
            return
        if not children:
            fail(f"{source}: no instance takes bist_error")
        for child_module, child_name, ports in children:
            connection = ports["bist_error"].strip()
            bits = re.fullmatch(r"bist_error(?:\[(\d+)(?::(\d+))?\])?", connection)
            if not bits:
                fail(f"{source}: {child_name}.bist_error connects '{connection}'")
            child_low = int(bits.group(2) or bits.group(1) or 0)
            walk(child_module, path + [child_name], low + child_low)

    walk(top, [], 0)
    return found


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

def check_bench(path, tap, macros):
    text = read(path)
    problems = []
    names = {code: name for name, code in tap["codes"].items()}

    captured = set(re.findall(r"captured\s*==\s*4'b([01]{4})", text))
    if captured != {f"{tap['ir_capture']:04b}"}:
        problems.append(f"the bench expects Capture-IR {sorted(captured)}, the RTL loads {tap['ir_capture']:04b}")
    idcodes = {int(value.replace("_", ""), 16) for value in re.findall(r"==\s*32'h([0-9a-fA-F_]+)", text)}
    if idcodes != {tap["idcode"]}:
        problems.append(f"the bench expects IDCODE {sorted(hex(v) for v in idcodes)}, the RTL {tap['idcode']:#010x}")

    access = one(r"task automatic mbist_access\((.*?)endtask", text, "the MBIST access task", path, re.S)
    code = int(one(r"tap_ir\(4'b([01]{4})", access, "the MBIST code", path), 2)
    length = int(one(r"tap_dr\((\d+),", access, "the MBIST length", path))
    if names.get(code) != tap["start"][0] or tap["registers"][tap["start"][0]]["length"] != length:
        problems.append(f"the bench runs the BIST with code {code:04b} over {length} bits")
    for value, label in re.findall(r"check_one_bit\(4'b([01]{4}),\s*\"(\w+)\"\)", text):
        if int(value, 2) in names and names[int(value, 2)] in tap["registers"]:
            problems.append(f"the bench takes {label} ({value}) as a one-bit register")
        if label != "BYPASS" and names.get(int(value, 2)) != label:
            problems.append(f"the bench names code {value} {label}, the RTL {names.get(int(value, 2), 'nothing')}")
    unused = one(r"if \((code != 4'b[01]{4}(?: && code != 4'b[01]{4})*)\)", text, "the unused-code loop", path)
    listed = {int(value, 2) for value in re.findall(r"4'b([01]{4})", unused)}
    if listed != set(names) | {(1 << tap["ir_length"]) - 1}:
        problems.append(f"the bench skips codes {sorted(listed)} as defined")

    naming = one(r"function automatic string macro_name\(int m\);(.*?)endfunction", text, "macro_name", path, re.S)
    for number, (instance, _) in macros.items():
        if number < 4:
            expected = f"u_values.u_ram_{number}.u_macro"
        elif number == 4:
            expected = "u_results.u_previous.u_macro"
        else:
            expected = f"u_programs.u_ram_{number - 5}.u_macro"
        if expected != instance:
            problems.append(f"macro {number} is {instance} in the RTL, {expected} in the bench")
    if "u_values.u_ram_%0d.u_macro" not in naming or "u_programs.u_ram_%0d.u_macro" not in naming:
        problems.append("the bench's macro_name no longer reads as expected")
    if problems:
        fail(f"{path} disagrees with the RTL: " + "; ".join(problems))


# ----------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="TAP instruction map from the RTL")
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--bench", required=True, help="top testbench held to the map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tap_file = os.path.join(args.rtl, "fpr_tap.sv")
    mbist_file = os.path.join(args.rtl, "fpr_mbist.sv")
    tap = read_tap(tap_file)
    count, step, fields = read_status(mbist_file)
    macros = macro_map(args.rtl, "fpr")
    if sorted(macros) != list(range(count)):
        fail(f"macros numbered {sorted(macros)}, fpr_mbist has {count}")
    if count * step != tap["status_width"]:
        fail(f"{count} macros of {step} status bits, the TAP takes {tap['status_width']}")
    check_bench(args.bench, tap, macros)

    ir = tap["ir_length"]
    names = {code: name for name, code in tap["codes"].items()}
    bist_name = tap["start"][0]
    idcode_name = next(name for name, register in tap["registers"].items() if register["kind"] == "idcode")
    bist_length = tap["registers"][bist_name]["length"]

    out = []
    out.append(f".. Generated by scripts/tap_map.py from {tap_file}, {mbist_file} and the macro\n"
               f".. wrappers under {args.rtl}/, held to {args.bench}. Do not edit.\n\n")
    title = "fpr test access port instruction map"
    out.append("=" * len(title) + "\n" + title + "\n" + "=" * len(title) + "\n\n")

    out.append("1. Instruction register\n=======================\n\n")
    out.append(f"The instruction register is {ir} bits long and shifts in least significant bit\n"
               f"first. Capture-IR loads {ir}'b{tap['ir_capture']:0{ir}b}. Instructions take effect on the\n"
               f"falling edge of ``tck`` in Update-IR. Every code is listed below.\n\n")
    rows = []
    for code in range(1 << ir):
        name = names.get(code)
        if name in tap["registers"]:
            register = f"{name} data register"
            length = tap["registers"][name]["length"]
            note = "loaded at reset" if name == tap["reset_instruction"] else ""
        elif name == tap["test_mode"]:
            register, length, note = "bypass", 1, "test mode while current"
        elif name is None and code == (1 << ir) - 1:
            name, register, length, note = "BYPASS", "bypass", 1, ""
        elif name is None:
            name, register, length, note = "(unused)", "bypass", 1, "acts as BYPASS"
        else:
            fail(f"IR_{name} selects no register")
        rows.append((f"{ir}'b{code:0{ir}b}", name, register, length, note))
    out.append(table(rows, ("Code", "Instruction", "Register", "Length", "Note")))

    out.append("\n2. Data registers\n=================\n\n")
    out.append("The data registers are listed below. Every register shifts least significant\n"
               "bit first, and ``tdo`` changes on the falling edge of ``tck``.\n\n")
    version = tap["idcode"] >> 28
    part = (tap["idcode"] >> 12) & 0xFFFF
    manufacturer = (tap["idcode"] >> 1) & 0x7FF
    rows = [
        (idcode_name, tap["registers"][idcode_name]["length"], f"32'h{tap['idcode']:08X}", "none"),
        (bist_name, bist_length, f"BIST status once ``{tap['registers'][bist_name]['qualifier']}`` is 1, else 0",
         f"bit {tap['start'][1]} to the start bit"),
        ("bypass", 1, "1'b0", "none"),
    ]
    out.append(table(rows, ("Register", "Length", "Capture-DR", "Update-DR")))

    out.append(f"\nThe IDCODE value 32'h{tap['idcode']:08X} is made up of the fields below.\n\n")
    rows = [("[31:28]", "version", f"{version}"), ("[27:12]", "part number", f"16'h{part:04X}"),
            ("[11:1]", "manufacturer", f"11'h{manufacturer:03X}"), ("[0]", "fixed", f"{tap['idcode'] & 1}")]
    out.append(table(rows, ("Bits", "Field", "Value")))

    out.append(f"\n3. {bist_name} data register\n" + "=" * (len(bist_name) + 17) + "\n\n")
    out.append(f"A rising edge of the start bit (bit {tap['start'][1]}, loaded in Update-DR) requests a run.\n"
               f"Capture-DR loads {step} status bits for each of the {count} macros, those of macro *m*\n"
               f"from bit {step} *m* up, and reads 0 until the run has ended. The status of one\n"
               f"macro is laid out as below.\n\n")
    rows = []
    at = 0
    labels = {"run_finished": "done, the run has ended", "macro_fail": "fail, a read returned a wrong word",
              "first_fail_address": "first failing address"}
    for name, width in fields:
        bits = f"{step} *m* + {at}" if width == 1 else f"{step} *m* + {at + width - 1} : {step} *m* + {at}"
        rows.append((bits, labels.get(name, name), f"``{name}``"))
        at += width
    out.append(table(rows, ("Bits", "Field", "RTL signal")))
    out.append("\nThe macros are numbered as below.\n\n")
    rows = []
    for number in sorted(macros):
        instance, cell = macros[number]
        words, bits = re.search(r"_(\d+)x(\d+)$", cell).groups()
        rows.append((number, f"``{instance}``", f"``{cell}``", words, f"{step * number + step - 1} : {step * number}"))
    out.append(table(rows, ("*m*", "Instance", "Macro", "Words", "Status bits")))

    out.append("\n4. Reset\n========\n\n")
    out.append(f"``trst_n`` low, or five ``tck`` cycles with ``tms`` high, put the controller in\n"
               f"Test-Logic-Reset. ``trst_n`` also clears the instruction shift register to\n"
               f"{ir}'b{tap['ir_capture']:0{ir}b}, the data registers, ``tdo`` and the done synchronizer. In\n"
               f"Test-Logic-Reset the instruction is {tap['reset_instruction']}, test mode is 0 and the start bit is 0.\n"
               f"``tdo`` is 0 outside Shift-IR and Shift-DR.\n")

    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"tap_map: {ir}-bit instruction register, {len(tap['codes'])} instructions, "
          f"{count} macros, IDCODE {tap['idcode']:08X} -> {args.out}")


if __name__ == "__main__":
    main()
