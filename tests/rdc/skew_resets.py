#!/usr/bin/env python3
"""Give every asynchronously reset register of an elaborated module its own reset arrival.

Reads the plain Verilog that Yosys writes after proc and flatten, and rewrites each process

    always @(posedge CLK, negedge RST)
      if (!RST) NAME <= VALUE;

to take rdc_reset[K] = RST | rdc_late[K] instead. rdc_late is a register of the module that the
testbench sets before a reset falls and clears bit by bit, so that each register sees the reset
at a time of its own. The register names go to an include file for the testbench.
"""
import re
import sys

source, target, names_file = sys.argv[1:4]
lines = open(source).read().split("\n")

head = re.compile(r"^(\s*)always @\(posedge (\S+), negedge (.+?)\s*\)\s*$")
clear = re.compile(r"^(\s*)if \(!(.+?)\s*\) (.+?) <= (.*)$")

out = []
names = []
resets = []
index = 0
while index < len(lines):
    line = lines[index]
    match = head.match(line)
    if match and index + 1 < len(lines):
        body = clear.match(lines[index + 1])
        if not body or body.group(2).strip() != match.group(3).strip():
            sys.exit(f"unexpected process at line {index + 1}: {line!r} {lines[index + 1]!r}")
        k = len(names)
        reset = match.group(3).strip()
        names.append(body.group(3).strip().lstrip("\\").strip())
        resets.append(reset)
        out.append(f"{match.group(1)}always @(posedge {match.group(2)}, negedge rdc_reset[{k}])")
        out.append(f"{body.group(1)}if (!rdc_reset[{k}]) {body.group(3)} <= {body.group(4)}")
        index += 2
        continue
    out.append(line)
    index += 1

count = len(names)
text = "\n".join(out)
declare = (f"  reg [{count - 1}:0] rdc_late = {count}'d0;\n"
           f"  wire [{count - 1}:0] rdc_reset;\n" +
           "".join(f"  assign rdc_reset[{k}] = {r} | rdc_late[{k}];\n" for k, r in enumerate(resets)))
# Icarus wants the declarations ahead of their first use.
first = re.search(r"^\s*(assign|always) ", text, re.M)
if not first:
    sys.exit("no assign or always in the module")
text = text[:first.start()] + declare + text[first.start():]
open(target, "w").write(text)

with open(names_file, "w") as handle:
    handle.write(f"localparam RDC_COUNT = {count};\n")
    handle.write("function [8*40-1:0] rdc_name(input integer k);\n  begin\n    case (k)\n")
    for k, name in enumerate(names):
        handle.write(f"      {k}: rdc_name = \"{name}\";\n")
    handle.write("      default: rdc_name = \"\";\n    endcase\n  end\nendfunction\n")
print(f"{count} asynchronously reset registers")
