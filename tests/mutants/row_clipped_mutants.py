#!/usr/bin/env python3
# ROW_CLIPPED mutants

import os
import sys

from mutant_bench import EditError, copy_case, main

TOP = "rtl/tsp.sv"
CONFIG = "rtl/tsp_config.sv"
PACKAGE = "rtl/tsp_pkg.sv"

SET = "  assign row_clipped = tp_valid & ~tp_kind & tp_tag[4];\n"
RESET = "      row_clipped_sticky <= 1'b0;\n"
WRITE = ("      if (write_status) begin\n"
         "        row_clipped_sticky <= (row_clipped_sticky & ~register_data[STATUS_ROW_CLIPPED]) | row_clipped;\n")
HOLD = "        row_clipped_sticky <= row_clipped_sticky | row_clipped;\n"
READ = ("        REG_STATUS: register_value = REGISTER_WIDTH'({queue_stall_sticky, row_clipped_sticky, burst_open,\n"
        "                                                       status_sticky});\n")
BIT = "  localparam int STATUS_ROW_CLIPPED = 5;\n"
# The revision mutants step the RTL package's REVISION away from the
# model's, which the bench reads at run time
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import tsp_model as m  # noqa: E402

REVISION = f"  localparam logic [REVISION_WIDTH-1:0] REVISION = 8'h{m.REVISION:02x};\n"

CLEARED = "(row_clipped_sticky & ~register_data[STATUS_ROW_CLIPPED])"


def edit(line, old, new, source=CONFIG):
    return (source, line, line.replace(old, new, 1))


MUTANTS = {
    "set_valid_inverted": edit(SET, "tp_valid", "~tp_valid", TOP),
    "set_without_kind": edit(SET, " & ~tp_kind", "", TOP),
    "set_kind_inverted": edit(SET, "~tp_kind", "tp_kind", TOP),
    "set_without_flag": edit(SET, " & tp_tag[4]", "", TOP),
    "set_flag_inverted": edit(SET, "tp_tag[4]", "~tp_tag[4]", TOP),
    "set_from_tag_bit_3": edit(SET, "tp_tag[4]", "tp_tag[3]", TOP),
    "set_from_tag_bit_5": edit(SET, "tp_tag[4]", "tp_tag[5]", TOP),
    "set_stuck_0": edit(SET, "tp_valid & ~tp_kind & tp_tag[4]", "1'b0", TOP),
    "reset_value_1": edit(RESET, "1'b0", "1'b1"),
    "reset_missing": edit(RESET, RESET, ""),
    "write_without_hold": edit(WRITE, CLEARED, "~register_data[STATUS_ROW_CLIPPED]"),
    "write_without_clear": edit(WRITE, CLEARED, "row_clipped_sticky"),
    "write_clear_inverted": edit(WRITE, "~register_data", "register_data"),
    "write_without_set": edit(WRITE, " | row_clipped;", ";"),
    "write_set_inverted": edit(WRITE, "| row_clipped;", "| ~row_clipped;"),
    "write_clear_wins": edit(WRITE, f"{CLEARED} | row_clipped",
                             "(row_clipped_sticky | row_clipped) & ~register_data[STATUS_ROW_CLIPPED]"),
    "write_of_any_register": edit(WRITE, "if (write_status)", "if (register_write)"),
    "hold_without_hold": edit(HOLD, "row_clipped_sticky | row_clipped", "row_clipped"),
    "hold_without_set": edit(HOLD, "row_clipped_sticky | row_clipped", "row_clipped_sticky"),
    "hold_set_inverted": edit(HOLD, "| row_clipped", "| ~row_clipped"),
    "hold_inverted": edit(HOLD, "row_clipped_sticky |", "~row_clipped_sticky |"),
    "clear_bit_4": edit(BIT, "5", "4", PACKAGE),
    "clear_bit_6": edit(BIT, "5", "6", PACKAGE),
    "read_bit_4": edit(READ, "row_clipped_sticky, burst_open", "burst_open, row_clipped_sticky"),
    "read_bit_6": edit(READ, "row_clipped_sticky, burst_open", "row_clipped_sticky, 1'b0, burst_open"),
    "read_missing": edit(READ, "row_clipped_sticky, burst_open", "burst_open"),
    "read_inverted": edit(READ, " row_clipped_sticky,", " ~row_clipped_sticky,"),
    "revision_minus_1": edit(REVISION, f"8'h{m.REVISION:02x}", f"8'h{m.REVISION - 1:02x}", PACKAGE),
    "revision_minus_2": edit(REVISION, f"8'h{m.REVISION:02x}", f"8'h{m.REVISION - 2:02x}", PACKAGE),

    # tp_kind and tp_tag are cleared with tp_valid in every branch of the east
    # output register and in reset, and its gated clock holds them only while
    # they are clear, so tp_tag[4] & ~tp_kind implies tp_valid in function mode.
    # The east port proof (tests/proofs/east.sby) proves it by induction.
    "set_without_valid": edit(SET, "tp_valid & ", "", TOP),
}

EQUIVALENT = {"set_without_valid"}


def bad_cases(cases, folder, test):
    """Copies of a case with bit 5 of one readback inverted: the first readback
    that has it set, and the first after it that has it clear."""
    path = os.path.join(cases, f"{test}.rdbk")
    with open(path) as stream:
        lines = stream.readlines()
    set_lines = [index for index, line in enumerate(lines)
                 if not line.startswith("//") and int(line[5:], 16) & 0x20]
    if not set_lines:
        raise EditError(f"{path}: no readback with bit 5 set")
    clear_lines = [index for index, line in enumerate(lines)
                   if index > set_lines[0] and not int(line[5:], 16) & 0x20]
    if not clear_lines:
        raise EditError(f"{path}: no readback with bit 5 clear after one with it set")
    made = []
    for suffix, index in (("set", set_lines[0]), ("clear", clear_lines[0])):
        target = os.path.join(folder, f"bad_{suffix}")
        copy_case(cases, target, test)
        changed = list(lines)
        line = changed[index]
        changed[index] = line[:5] + f"{int(line[5:], 16) ^ 0x20:016x}\n"
        print(f"row clipped mutants: {target}/{test}.rdbk line {index + 1}: "
              f"{line.strip()} -> {changed[index].strip()}")
        with open(os.path.join(target, f"{test}.rdbk"), "w") as stream:
            stream.writelines(changed)
        made.append(target)
    return made


if __name__ == "__main__":
    main("row clipped mutants", "STATUS.ROW_CLIPPED", MUTANTS, (TOP, CONFIG, PACKAGE), bad_cases, "a wrong bit 5",
         ["row_clipped", "clip_reset"], EQUIVALENT)
