#!/usr/bin/env python3
# ======================================================================
#  splice_def.py
#  Routed nets of a scratch DEF into the patched DEF
# ======================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layer_diff import DefError, Design, split_statement  # noqa: E402

WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def wiring_start(lines, first, last):
    """Index of the line that opens the wiring of a net statement, or None.
    The wiring must start a line, as the layout tool writes it."""
    for index in range(first, last + 1):
        words = lines[index].split()
        for at, word in enumerate(words[:-1]):
            if word == "+" and words[at + 1] in WIRING_STARTS:
                if at != 0:
                    raise DefError(f"line {index + 1}: wiring starts within the line")
                return index
    return None


def used_vias(wiring):
    """Via names of regular wiring: each word after a point that is no
    keyword, point or layer"""
    names = set()
    for statement in wiring:
        words = statement[1:]
        index = 0
        layer_next = True
        while index < len(words):
            word = words[index]
            if word == "NEW":
                layer_next = True
            elif layer_next:
                layer_next = False
            elif word == "(":
                index = words.index(")", index)
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index)
            elif word == "TAPER":
                pass
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            else:
                names.add(word)
            index += 1
    return names


def main():
    parser = argparse.ArgumentParser(description="Routed nets of a scratch DEF into the patched DEF.")
    parser.add_argument("--patched", required=True, help="patched DEF, the base of the result")
    parser.add_argument("--scratch", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of the routed nets, one a line")
    parser.add_argument("--out", required=True, help="result DEF")
    options = parser.parse_args()

    try:
        with open(options.nets) as handle:
            names = sorted({line.strip() for line in handle if line.strip() and not line.startswith("#")})
        if not names:
            raise DefError(f"{options.nets} names no net")
        if os.path.abspath(options.out) in (os.path.abspath(options.patched), os.path.abspath(options.scratch)):
            raise DefError("the result would overwrite an input")
        patched = Design(options.patched)
        scratch = Design(options.scratch)

        # The scratch session read the patched DEF and holds every other
        # net as a special net, so all but its nets must be the patched
        # DEF's, and its special nets the patched ones and those others.
        if scratch.outside(("NETS", "SPECIALNETS")) != patched.outside(("NETS", "SPECIALNETS")):
            raise DefError("the scratch DEF differs from the patched DEF outside the nets")
        held = set(scratch.special) - set(patched.special)
        expected = set(patched.nets) - set(names)
        if held != expected:
            raise DefError(f"the scratch DEF holds {len(held)} nets as special, "
                           f"and {len(expected)} nets were not routed")

        patched_vias = patched.via_definitions()
        scratch_vias = scratch.via_definitions()
        new_vias = {name for name in scratch_vias if patched_vias.get(name) != scratch_vias[name]}

        replacements = {}
        wires = 0
        for name in names:
            if name not in patched.nets:
                raise DefError(f"net {name} is not in the patched DEF")
            if name not in scratch.nets:
                raise DefError(f"net {name} is not among the scratch DEF's nets")
            first, last = patched.nets[name]
            scratch_first, scratch_last = scratch.nets[name]
            head, _ = split_statement(patched.text((first, last)).split())
            scratch_head, scratch_wiring = split_statement(scratch.text((scratch_first, scratch_last)).split())
            if head != scratch_head:
                raise DefError(f"net {name} has other connections or options in the scratch DEF")
            stray = used_vias(scratch_wiring) & new_vias
            if stray:
                raise DefError(f"net {name} uses vias that only the scratch DEF defines: {' '.join(sorted(stray))}")

            start = wiring_start(patched.lines, first, last)
            head_lines = patched.lines[first:(start if start is not None else last + 1)]
            scratch_start = wiring_start(scratch.lines, scratch_first, scratch_last)
            if scratch_start is None:
                if start is not None:
                    raise DefError(f"net {name} has wiring in the patched DEF and none in the scratch DEF")
                replacements[first] = (last, head_lines)
                continue
            if start is None:
                closing = head_lines[-1].rstrip("\r\n")
                if not closing.endswith(" ;"):
                    raise DefError(f"net {name}: its statement does not end in ' ;'")
                ending = head_lines[-1][len(closing):]
                head_lines = head_lines[:-1] + [closing[:-2].rstrip() + ending]
            replacements[first] = (last, head_lines + scratch.lines[scratch_start:scratch_last + 1])
            wires += 1

        # Result: the patched DEF line by line, with each routed net's
        # statement rebuilt from its own head and the scratch wiring
        output = []
        index = 0
        for first in sorted(replacements):
            last, lines = replacements[first]
            output.extend(patched.lines[index:first])
            output.extend(lines)
            index = last + 1
        output.extend(patched.lines[index:])
        with open(options.out, "wb") as handle:
            handle.write("".join(output).encode("ascii", errors="surrogateescape"))

        # Read back: every statement but the routed nets' is the patched
        # DEF's, byte for byte, and those nets carry the scratch wiring.
        result = Design(options.out)
        if result.outside(("NETS",)) != patched.outside(("NETS",)):
            raise DefError("the result differs from the patched DEF outside NETS")
        if list(result.nets) != list(patched.nets):
            raise DefError("the result's nets are not the patched DEF's")
        spliced = set(names)
        for name in patched.nets:
            text = result.text(result.nets[name])
            if name in spliced:
                _, wiring = split_statement(text.split())
                _, scratch_wiring = split_statement(scratch.text(scratch.nets[name]).split())
                if wiring != scratch_wiring:
                    raise DefError(f"net {name} lost its scratch wiring")
            elif text != patched.text(patched.nets[name]):
                raise DefError(f"net {name} differs from the patched DEF")
        if result.lines[result.sections["NETS"][0]] != patched.lines[patched.sections["NETS"][0]]:
            raise DefError("the NETS count changed")
    except (DefError, OSError, ValueError) as error:
        print(f"splice: FAIL  {error}", file=sys.stderr)
        if os.path.abspath(options.out) not in (os.path.abspath(options.patched), os.path.abspath(options.scratch)) \
                and os.path.exists(options.out):
            os.remove(options.out)
        return 1

    print(f"{'Nets spliced':<30} {len(names)} ({wires} with wiring)")
    print(f"{'Special nets of the scratch':<30} {len(scratch.special)}, not used")
    print(f"{'Lines patched / result':<30} {len(patched.lines)} / {len(result.lines)}")
    print(f"{'Result DEF':<30} {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
