#!/usr/bin/env python3
"""Revision B's final netlist with the draw rate made a don't-care while revision C's kill term holds.

Every cell input on frag_rate is moved to a new net that carries frag_rate while the kill term is
false and x while it holds. The kill term is read from the applied RATE_ENABLE and COMBINE.MODE
registers of the netlist itself. Checked against revision C's final netlist, with the golden's x
taken as a don't-care, equality says that revision C acts as revision B wherever the kill term is
false, and nothing about the states in which it holds.
"""
import re
import sys

PORT = "frag_rate"
WIDTH = 8
CARE = "revc_frag_rate_care"
KILL = "revc_kill_term"

# applied set bits: 1 RATE_ENABLE, 2 to 4 COMBINE.MODE[0] to [2]
APPLIED = "u_cfg_rx.applied_q"


def register_output(text, bit):
    match = re.search(r"\\" + re.escape(f"{APPLIED}[{bit}]") + r"\S*\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"FAIL: no register {APPLIED}[{bit}] in the netlist")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    if pins.get("Q", "").strip():
        return pins["Q"].strip()
    if pins.get("QN", "").strip():
        return f"~{pins['QN'].strip()}"
    sys.exit(f"FAIL: register {APPLIED}[{bit}] drives no net")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: revc_care_golden.py REVB_NETLIST OUT")
    text = open(sys.argv[1]).read()

    bits = {bit: register_output(text, bit) for bit in range(1, 5)}
    rate_enable, mode = bits[1], [bits[2], bits[3], bits[4]]

    declaration = re.search(r"^\s*input\s*\[7:0\]\s*" + PORT + r"\s*;\s*$", text, re.M)
    if not declaration:
        sys.exit(f"FAIL: no input [7:0] {PORT} in the netlist")

    body_start = declaration.end()
    end = text.rfind("endmodule")
    body = text[body_start:end]
    body, moved = re.subn(r"\(\s*" + PORT + r"\[(\d)\]\s*\)", lambda m: f"({CARE}[{m.group(1)}])", body)
    if moved < WIDTH:
        sys.exit(f"FAIL: {moved} cell inputs on {PORT}, fewer than its {WIDTH} bits")

    kill = f"~({rate_enable}) & ~({mode[2]}) & (({mode[1]}) ^ ({mode[0]}))"
    out = (
        text[:body_start]
        + f"\n wire [{WIDTH - 1}:0] {CARE};\n wire {KILL};"
        + body
        + f" assign {KILL} = {kill};\n"
        + f" assign {CARE} = {KILL} ? {WIDTH}'b{'x' * WIDTH} : {PORT};\n"
        + text[end:]
    )
    open(sys.argv[2], "w").write(out)
    print(f"{KILL} = {kill}")
    print(f"{moved} cell inputs moved from {PORT} to {CARE}")


if __name__ == "__main__":
    main()
