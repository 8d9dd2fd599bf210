#!/usr/bin/env python3
"""Writes a VCD with only the signals under one scope (and the scopes on the way to it).

usage: vcd_scope.py SCOPE IN OUT, with SCOPE as a/b/c

Verilator dumps the bench's own variables too, whatever the scope given to $dumpvars. Release 1.1's bench
adds arrays of vectors (figure_rounds[0] [31:0] and others), and with them in the dump OpenSTA's read_vcd
stopped with "stoll"; with only the design's signals it reads the dump (which variable it stopped on was
not isolated). The power analysis reads the design's pins alone, so nothing it reads is left out. A scope
with no variable under it is an error.
"""
import sys


def main():
    scope, source, target = sys.argv[1].split("/"), sys.argv[2], sys.argv[3]
    stack = []
    kept = set()
    kept_vars = 0
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            words = line.split()
            if words and words[0] == "$enddefinitions":
                out.write(line)
                break
            if words and words[0] == "$scope":
                stack.append(words[2])
                if stack[:len(scope)] == scope[:len(stack)]:
                    out.write(line)
                continue
            if words and words[0] == "$upscope":
                if stack[:len(scope)] == scope[:len(stack)]:
                    out.write(line)
                stack.pop()
                continue
            if words and words[0] == "$var":
                if len(stack) >= len(scope) and stack[:len(scope)] == scope:
                    kept.add(words[3])
                    kept_vars += 1
                    out.write(line)
                continue
            out.write(line)
        else:
            sys.exit(f"{source}: no $enddefinitions")
        if kept_vars == 0:
            sys.exit(f"{source}: no variable under {'/'.join(scope)}")
        for line in vcd:
            first = line[:1]
            if first in "#$" or line.strip() == "":
                out.write(line)
            elif first in "bBrR":
                if line.split()[1] in kept:
                    out.write(line)
            elif line.rstrip("\n")[1:] in kept:
                out.write(line)
    print(f"{kept_vars} variables under {'/'.join(scope)}")


main()
