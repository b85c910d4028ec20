#!/usr/bin/env python3
# ============================================================================
# tap_list.py : TAP instruction list from the netlist and simulations
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

# Opcode names of the Aoraki-AWB Interface, section 7.1. Every figure below
# them is taken from the netlist or from the simulations.
NAMES = {0b0010: "IDCODE", 0b1000: "MBIST_RUN", 0b1001: "MBIST_STATUS", 0b1111: "BYPASS"}
REGISTERS = {
    "IDCODE": "device identification, LSB first",
    "MBIST_RUN": "MBIST request, Capture-DR loads it, Update-DR sets it",
    "MBIST_STATUS": "bit 0 done, bit 1 + i fail[i], done shifted out first",
    "BYPASS": "bypass register",
}
MACROS = 38
MACRO_CELL = re.compile(r"^\s*(fakeram_256x64|fakeram_256x128|fakeregfile_128x64)\s+\\?(\S+)\s*\(", re.M)
PARTITION_CELL = re.compile(r"^\s*awb_stats\s+(\S+)\s*\(", re.M)
TAP_REGISTER = re.compile(r"^\s*\S+\s+\\u_tap\.(ir_shift|instruction|dr_shift)\[(\d+)\]\$\S*\s*\(", re.M)


def fail(message):
    sys.exit("tap_list.py: %s" % message)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


def measurements(path, netlist, partition):
    """Lines of a measurement file split into words, and its timing mode.

    The file must come from a run on the same two netlists."""
    header = {}
    lines = []
    for line in read(path).splitlines():
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value.strip()
        elif line.strip():
            lines.append(line.split())
    if not lines:
        fail("no measurements in %s" % path)
    for key, expected in (("netlist", netlist), ("partition", partition)):
        if os.path.realpath(header.get(key, "")) != os.path.realpath(expected):
            fail("%s was measured on %s %s, not on %s" % (path, key, header.get(key), expected))
    return lines, header.get("timing", "unknown")


def main():
    parser = argparse.ArgumentParser(description="TAP instruction list of awb_top")
    parser.add_argument("netlist", help="final netlist of awb_top")
    parser.add_argument("--partition", required=True, help="final netlist of awb_stats")
    parser.add_argument("--tap", required=True, help="tap_measured.txt of scripts/tap_sim.sh")
    parser.add_argument("--mbist", required=True, help="mbist_measured.txt of scripts/mbist_sim.sh")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Netlists
    # ------------------------------------------------------------------------
    top = read(args.netlist)
    partition = read(args.partition)
    if not re.search(r"^module awb_top\b", top, re.M):
        fail("%s holds no module awb_top" % args.netlist)
    for port in ("tck", "trst_n", "tms", "tdi", "tdo"):
        if not re.search(r"^\s*(input|output)\s+%s;" % port, top, re.M):
            fail("port %s missing in %s" % (port, args.netlist))

    bits = {}
    for register, index in TAP_REGISTER.findall(top):
        bits.setdefault(register, set()).add(int(index))
    for register in ("ir_shift", "instruction", "dr_shift"):
        if register not in bits:
            fail("no u_tap.%s registers in %s" % (register, args.netlist))
    ir_bits = len(bits["instruction"])
    shift_bits = len(bits["ir_shift"])
    dr_bits = len(bits["dr_shift"])

    copies = PARTITION_CELL.findall(top)
    instances = [name for _, name in MACRO_CELL.findall(top)]
    instances += ["%s.%s" % (copy, name) for copy in copies for _, name in MACRO_CELL.findall(partition)]
    if len(instances) != MACROS:
        fail("%d macros in the netlists, expected %d" % (len(instances), MACROS))

    # ------------------------------------------------------------------------
    # TAP simulation
    # ------------------------------------------------------------------------
    ir_length = ir_capture = idcode = None
    registers = {}
    tap_lines, tap_timing = measurements(args.tap, args.netlist, args.partition)
    for words in tap_lines:
        if words[0] == "ir_length":
            ir_length = int(words[1])
        elif words[0] == "ir_capture":
            ir_capture = words[1]
        elif words[0] == "idcode":
            idcode = int(words[1], 16)
        elif words[0] == "dr":
            registers[int(words[1], 2)] = (int(words[2]), int(words[3], 16))
    if ir_length is None or ir_capture is None or idcode is None or sorted(registers) != list(range(16)):
        fail("%s lacks the IR, IDCODE or a data register" % args.tap)
    if ir_length != ir_bits or ir_length != shift_bits:
        fail("IR length %d measured, %d instruction and %d shift registers in the netlist"
             % (ir_length, ir_bits, shift_bits))
    longest = max(length for length, _ in registers.values())
    if longest != dr_bits:
        fail("longest data register %d measured, %d shift registers in the netlist" % (longest, dr_bits))

    # ------------------------------------------------------------------------
    # MBIST simulation
    # ------------------------------------------------------------------------
    run_tck = run_core = None
    status_map = {}
    mbist_lines, mbist_timing = measurements(args.mbist, args.netlist, args.partition)
    for words in mbist_lines:
        if words[0] == "MEASURE" and words[1] == "run_tck":
            run_tck = int(words[2])
        elif words[0] == "MEASURE" and words[1] == "run_core":
            run_core = int(words[2])
        elif words[0] == "MAP":
            status_map[int(words[1])] = words[3]
    if run_tck is None or run_core is None:
        fail("%s lacks the run time" % args.mbist)
    if sorted(status_map) != list(range(MACROS)):
        fail("%s maps %d of %d fail bits" % (args.mbist, len(status_map), MACROS))
    for bit, name in status_map.items():
        if name not in instances:
            fail("fail[%d] maps to %s, which is not a macro of the netlists" % (bit, name))
    if len(set(status_map.values())) != MACROS:
        fail("two fail bits map to one macro")

    # ------------------------------------------------------------------------
    # List
    # ------------------------------------------------------------------------
    command = " ".join(["python3", "scripts/tap_list.py"] + sys.argv[1:])
    out = sys.stdout
    out.write("# Generated by scripts/tap_list.py, do not edit: %s\n" % command)
    out.write("# awb_top TAP, IEEE 1149.1, from netlist %s and partition %s\n" % (args.netlist, args.partition))
    out.write("# sha256 of the netlists: %s and %s\n"
              % (hashlib.sha256(top.encode()).hexdigest()[:16], hashlib.sha256(partition.encode()).hexdigest()[:16]))
    out.write("# figures measured on those netlists by scripts/tap_sim.sh (%s) and scripts/mbist_sim.sh (%s)\n"
              % (tap_timing, mbist_timing))
    out.write("\n")
    out.write("ir_length        %d\n" % ir_length)
    out.write("ir_capture       %s (binary, bit 0 shifted out first)\n" % ir_capture)
    out.write("idcode           0x%08X\n" % idcode)
    out.write("reset            trst_n low, or 5 tck with tms high, selects IDCODE\n")
    out.write("\n")
    out.write("# opcode  instruction   dr_length  capture after reset register\n")
    for code in range(16):
        length, capture = registers[code]
        name = NAMES.get(code, "BYPASS")
        note = REGISTERS[name] if code in NAMES else "unassigned opcode, bypass register"
        out.write("%s      %-13s %-10d 0x%-17X %s\n" % (format(code, "04b"), name, length, capture, note))
    out.write("\n")
    out.write("mbist_run_tck    %d (MBIST_RUN Update-DR to the first MBIST_STATUS capture with done)\n" % run_tck)
    out.write("mbist_run_core   %d (MBIST_RUN Update-DR to bist_done, core_clk cycles)\n" % run_core)
    out.write("\n")
    out.write("# MBIST_STATUS bit order, bit 0 shifted out first\n")
    out.write("# dr_bit  fail_bit  macro instance\n")
    out.write("0        -         done\n")
    for bit in range(MACROS):
        out.write("%-8d %-9d %s\n" % (bit + 1, bit, status_map[bit]))


if __name__ == "__main__":
    main()
