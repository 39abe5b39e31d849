#!/usr/bin/env python3
import argparse
import re
import sys

REFERENCE = "\\u_reference."
MUTANT = "\\u_mutant."
MACRO_PINS = {
    "rd_out": ["clk", "ce_in", "we_in", "addr_in", "wd_in"],
    "rdata_out": ["wclk", "wen_in", "waddr_in", "wdata_in", "wmask_in", "rclk", "ren_in", "raddr_in"],
}
STATE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
               "$dffsre", "$ff", "$dlatch", "$adlatch", "$dlatchsr"}


def find_module(lines, name):
    start = next((i for i, line in enumerate(lines) if line.split()[:2] == ["module", "\\" + name]), None)
    if start is None:
        sys.exit(f"shared_state: no module {name}")
    end = next(i for i in range(start + 1, len(lines)) if lines[i] == "end")
    return start, end


def signal_width(signal, widths):
    # a state output is a whole wire or one slice of it
    match = re.fullmatch(r"(\S+)(?: \[(\d+)(?::(\d+))?\])?", signal)
    if not match or match.group(1) not in widths:
        return None
    if match.group(2) is None:
        return widths[match.group(1)]
    if match.group(3) is None:
        return 1
    return int(match.group(2)) - int(match.group(3)) + 1


def compare_cells(name, pairs, enable, kind):
    total = sum(width for _, _, width in pairs)
    return [
        f"  wire $mutant_proof${name}_equal",
        f"  cell $eq $mutant_proof${name}_compare",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\A_WIDTH {total}",
        f"    parameter \\B_WIDTH {total}",
        "    parameter \\Y_WIDTH 1",
        "    connect \\A { " + " ".join(reference for reference, _, _ in pairs) + " }",
        "    connect \\B { " + " ".join(twin for _, twin, _ in pairs) + " }",
        f"    connect \\Y $mutant_proof${name}_equal",
        "  end",
        f"  cell ${kind} \\{'a' if kind == 'assert' else 's'}_{name}",
        f"    connect \\A $mutant_proof${name}_equal",
        f"    connect \\EN {enable}",
        "  end",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--assert-state", action="store_true",
                        help="assert the paired state equal in every step, as a lemma for induction")
    parser.add_argument("--differ", action="append", default=[],
                        help="a register that the mutation lets differ, left out of the state lemma")
    parser.add_argument("--tap", action="append", default=[], metavar="WIRE=SIGNAL",
                        help="drive an undriven wire of the top module from a signal inside a copy")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as stream:
        lines = stream.read().split("\n")
    start, end = find_module(lines, args.top)
    body = lines[start + 1:end]

    # CELLS AND WIRES
    widths = {}
    cells = []
    current = None
    for index, line in enumerate(body):
        words = line.split()
        if line.startswith("  wire "):
            widths[words[-1]] = int(words[words.index("width") + 1]) if "width" in words else 1
        elif line.startswith("  cell "):
            current = {"type": words[1], "first": index, "q": None}
        elif line == "  end" and current:
            current["last"] = index
            cells.append(current)
            current = None
        elif current and words[:2] == ["connect", "\\Q"]:
            current["q"] = " ".join(words[2:])
    state = {cell["q"]: cell for cell in cells if cell["type"] in STATE_CELLS and cell["q"]}
    memories = [body[cell["first"]].split()[2] for cell in cells if cell["type"].startswith("$mem")]

    # STATE PAIRS
    # A paired flip-flop takes one free power-up value in both copies: it becomes a flip-flop with an
    # asynchronous load in the initial step. Other state elements are assumed equal in that step.
    loaded = []
    assumed = []
    unpaired = []
    for signal, cell in state.items():
        if not signal.startswith(REFERENCE):
            continue
        twin = MUTANT + signal[len(REFERENCE):]
        width = signal_width(signal, widths)
        if twin not in state or width is None or signal_width(twin, widths) != width:
            unpaired.append(signal)
        elif cell["type"] == "$dff" and state[twin]["type"] == "$dff":
            loaded.append((cell, state[twin], width))
        else:
            assumed.append((signal, twin, width))
    paired = {twin for _, twin, _ in assumed} | {mutant["q"] for _, mutant, _ in loaded}
    unpaired += sorted(signal for signal in state if signal.startswith(MUTANT) and signal not in paired)
    # memory arrays keep their own power-up contents in each copy
    unpaired += memories

    edits = {}
    added = [
        "  wire $mutant_proof$initstate",
        "  cell $initstate $mutant_proof$initstate_cell",
        "    connect \\Y $mutant_proof$initstate",
        "  end",
    ]
    for number, (reference, mutant, width) in enumerate(loaded):
        value = f"$mutant_proof$power_up{number}"
        added += [
            f"  wire width {width} {value}",
            f"  cell $anyconst {value}_cell",
            f"    parameter \\WIDTH {width}",
            f"    connect \\Y {value}",
            "  end",
        ]
        for cell in (reference, mutant):
            edits[cell["first"]] = body[cell["first"]].replace("cell $dff ", "cell $aldff ", 1)
            edits[cell["last"]] = "\n".join([
                "    parameter \\ALOAD_POLARITY 1",
                "    connect \\ALOAD $mutant_proof$initstate",
                f"    connect \\AD {value}",
                "  end",
            ])
    if assumed:
        added += compare_cells("initial_state", assumed, "$mutant_proof$initstate", "assume")
    if args.assert_state:
        lemma = [(reference["q"], mutant["q"], width) for reference, mutant, width in loaded] + assumed
        lemma = [pair for pair in lemma if pair[0][len(REFERENCE):].split(" ")[0] not in args.differ]
        added += compare_cells("state", lemma, "1'1", "assert")

    # MACRO PINS
    # Shared read data is sound only when every input pin of the macro is compared.
    shared = []
    pins = []
    for name in widths:
        for output, inputs in MACRO_PINS.items():
            if not (name.startswith(REFERENCE) and name.endswith(".u_macro." + output)):
                continue
            macro = name[:-len(output) - 1]
            twin = MUTANT + name[len(REFERENCE):]
            missing = [pin for pin in inputs if f"{macro}.{pin}" not in widths
                       or MUTANT + f"{macro}.{pin}"[len(REFERENCE):] not in widths]
            if name in state:
                continue
            if twin not in widths or missing:
                sys.exit(f"shared_state: {macro} lacks a twin of {', '.join(missing) or output}")
            shared.append((name, twin))
            for pin in inputs:
                pin_name = f"{macro}.{pin}"
                pins.append((pin_name, MUTANT + pin_name[len(REFERENCE):], widths[pin_name]))
    added += [f"  connect {twin} {reference}" for reference, twin in shared]
    if pins:
        added += compare_cells("macro_pins", pins, "1'1", "assert")

    # TAPS
    # The miter's lemmas and caller rules read signals inside the copies through undriven wires.
    for tap in args.tap:
        wire, _, signal = tap.partition("=")
        wire, signal = "\\" + wire, "\\" + signal
        if wire not in widths or signal not in widths:
            sys.exit(f"shared_state: no wire {wire if wire not in widths else signal} for the tap {tap}")
        if widths[wire] != widths[signal]:
            sys.exit(f"shared_state: the tap {tap} joins {widths[wire]} bits to {widths[signal]}")
        added.append(f"  connect {wire} {signal}")

    body = [edits.get(index, line) for index, line in enumerate(body)]
    with open(args.output, "w") as stream:
        # RTLIL wants a wire declared before its first use
        wires = [line for line in added if line.startswith("  wire ")]
        others = [line for line in added if not line.startswith("  wire ")]
        stream.write("\n".join(lines[:start + 1] + wires + body + others + lines[end:]))
    print(f"shared_state: {len(loaded)} flip-flop pairs load one power-up value, "
          f"{len(assumed)} other state pairs start equal, {len(unpaired)} state elements unpaired")
    for signal in unpaired:
        print(f"shared_state: unpaired {signal}")
    print(f"shared_state: {len(shared)} macros share their read data, {len(pins)} macro pins compared")
    if args.tap:
        print(f"shared_state: {len(args.tap)} signals tapped for the miter")


if __name__ == "__main__":
    main()
