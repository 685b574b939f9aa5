#!/usr/bin/env python3
"""Bad input for the top's register equivalence check.

Writes a copy of a final netlist with one planted fault, which the check must
fail on:
  next   u_axi.axi_bvalid takes its own output as its D input, so that it
         holds its value where the synthesized netlist's register changes;
  enable the scan enable register u_clock_unit.shift_enable takes 1 as its D
         input, so that it no longer holds 0 in functional mode.
"""
import re
import sys

source, target, fault = sys.argv[1:4]
register = {'next': 'u_axi.axi_bvalid', 'enable': 'u_clock_unit.shift_enable'}[fault]
text = open(source).read()
cell = re.compile(r'(^\s*sg13g2_s?df\w+\s+\\' + re.escape(register) + r'\$\S*\s*\()(.*?)(\);)', re.M | re.S)
match = cell.search(text)
if not match:
    sys.exit(f'equiv_top_bad: no register {register} in {source}')
body = match.group(2)
pins = dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body))
if 'D' not in pins or 'Q' not in pins:
    sys.exit(f'equiv_top_bad: register {register} has no D or Q pin')
new_d = pins['Q'] if fault == 'next' else "1'b1"
new_body = re.sub(r'\.D\(\s*[^()]*?\s*\)', '.D(' + new_d + ')', body, count=1)
text = text[:match.start(2)] + new_body + text[match.end(2):]
open(target, 'w').write(text)
print(f'equiv_top_bad: {register} now reads D from {new_d} instead of {pins["D"]}')
