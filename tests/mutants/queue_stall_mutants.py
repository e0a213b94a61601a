#!/usr/bin/env python3
# QUEUE_STALL mutants

import os

from mutant_bench import EditError, copy_case, main

TOP = "rtl/tsp.sv"
CONFIG = "rtl/tsp_config.sv"
PACKAGE = "rtl/tsp_pkg.sv"

PORT = "    .afe_valid       (afe_valid),\n"
CAUSE = ("  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      queue_stall_cause <= 1'b0;\n"
         "    end else begin\n"
         "      queue_stall_cause <= queue_hold;\n")
SET = "  assign queue_stall = afe_valid & queue_stall_cause;\n"
RESET = "      queue_stall_sticky <= 1'b0;\n"
WRITE = ("    end else if (write_status) begin\n"
         "      queue_stall_sticky <= (queue_stall_sticky & ~register_data[STATUS_QUEUE_STALL]) | queue_stall;\n")
HOLD = "      queue_stall_sticky <= queue_stall_sticky | queue_stall;\n"
READ = ("        REG_STATUS: register_value = REGISTER_WIDTH'({queue_stall_sticky, row_clipped_sticky, burst_open,\n"
        "                                                       status_sticky});\n")
BIT = "  localparam int STATUS_QUEUE_STALL = 6;\n"

CLEARED = "(queue_stall_sticky & ~register_data[STATUS_QUEUE_STALL])"


def edit(line, old, new, source=CONFIG):
    return (source, line, line.replace(old, new, 1))


MUTANTS = {
    "port_valid_stuck_1": edit(PORT, "(afe_valid)", "(1'b1)", TOP),
    "port_valid_stuck_0": edit(PORT, "(afe_valid)", "(1'b0)", TOP),
    "cause_stuck_0": edit(CAUSE, "<= queue_hold", "<= 1'b0"),
    "cause_stuck_1": edit(CAUSE, "<= queue_hold", "<= 1'b1"),
    "cause_inverted": edit(CAUSE, "<= queue_hold", "<= ~queue_hold"),
    "cause_sticky": edit(CAUSE, "<= queue_hold", "<= queue_hold | queue_stall_cause"),
    "cause_falling_edge": edit(CAUSE, "posedge clk", "negedge clk"),
    "cause_reset_value_1": edit(CAUSE, "queue_stall_cause <= 1'b0", "queue_stall_cause <= 1'b1"),
    "set_without_valid": edit(SET, "afe_valid & ", ""),
    "set_without_cause": edit(SET, " & queue_stall_cause", ""),
    "set_valid_inverted": edit(SET, "afe_valid", "~afe_valid"),
    "set_cause_inverted": edit(SET, "queue_stall_cause", "~queue_stall_cause"),
    "set_or": edit(SET, "afe_valid & queue_stall_cause", "afe_valid | queue_stall_cause"),
    "set_unregistered": edit(SET, "queue_stall_cause", "queue_hold"),
    "set_stuck_0": edit(SET, "afe_valid & queue_stall_cause", "1'b0"),
    "reset_value_1": edit(RESET, "1'b0", "1'b1"),
    "reset_missing": edit(RESET, RESET, ""),
    "write_never": edit(WRITE, "if (write_status)", "if (1'b0)"),
    "write_always": edit(WRITE, "if (write_status)", "if (1'b1)"),
    "write_of_any_register": edit(WRITE, "if (write_status)", "if (register_write)"),
    "write_without_hold": edit(WRITE, CLEARED, "~register_data[STATUS_QUEUE_STALL]"),
    "write_without_clear": edit(WRITE, CLEARED, "queue_stall_sticky"),
    "write_clear_inverted": edit(WRITE, "~register_data", "register_data"),
    "write_clear_or": edit(WRITE, "queue_stall_sticky & ~", "queue_stall_sticky | ~"),
    "write_clear_bit_5": edit(WRITE, "register_data[STATUS_QUEUE_STALL]", "register_data[STATUS_ROW_CLIPPED]"),
    "write_set_inverted": edit(WRITE, "| queue_stall;", "| ~queue_stall;"),
    "hold_without_hold": edit(HOLD, "queue_stall_sticky | queue_stall", "queue_stall"),
    "hold_without_set": edit(HOLD, "queue_stall_sticky | queue_stall", "queue_stall_sticky"),
    "hold_set_inverted": edit(HOLD, "| queue_stall", "| ~queue_stall"),
    "hold_inverted": edit(HOLD, "queue_stall_sticky |", "~queue_stall_sticky |"),
    "clear_bit_5": edit(BIT, "6", "5", PACKAGE),
    "clear_bit_7": edit(BIT, "6", "7", PACKAGE),
    "read_bit_5": edit(READ, "queue_stall_sticky, row_clipped_sticky", "row_clipped_sticky, queue_stall_sticky"),
    "read_bit_7": edit(READ, "{queue_stall_sticky, ", "{queue_stall_sticky, 1'b0, "),
    "read_missing": edit(READ, "{queue_stall_sticky, ", "{"),
    "read_inverted": edit(READ, "{queue_stall_sticky", "{~queue_stall_sticky"),

    # A STATUS write is not a request, so the cycle after its acceptance,
    # where write_status is high, is never a queue stall. The set term in the
    # write branch is then always 0, and these two mutants change nothing at
    # the ports. tests/proofs/queue_stall.sby proves it.
    "write_without_set": edit(WRITE, " | queue_stall;", ";"),
    "write_clear_wins": edit(WRITE, f"{CLEARED} | queue_stall",
                             "(queue_stall_sticky | queue_stall) & ~register_data[STATUS_QUEUE_STALL]"),
}

EQUIVALENT = {"write_without_set", "write_clear_wins"}

QUEUE_STALL = 0x40
STALL_FLAG = 4


def bad_cases(cases, folder, test):
    """Copies of a case with bit 6 of one STATUS line inverted: the first line
    that has it set, and the first after it that has it clear."""
    path = os.path.join(cases, f"{test}.rdbk")
    with open(path) as stream:
        lines = stream.readlines()
    status = [index for index, line in enumerate(lines)
              if not line.startswith("//") and int(line[0], 16) & STALL_FLAG]
    set_lines = [index for index in status if int(lines[index][5:], 16) & QUEUE_STALL]
    if not set_lines:
        raise EditError(f"{path}: no STATUS line with bit 6 set")
    clear_lines = [index for index in status
                   if index > set_lines[0] and not int(lines[index][5:], 16) & QUEUE_STALL]
    if not clear_lines:
        raise EditError(f"{path}: no STATUS line with bit 6 clear after one with it set")
    made = []
    for suffix, index in (("set", set_lines[0]), ("clear", clear_lines[0])):
        target = os.path.join(folder, f"bad_{suffix}")
        copy_case(cases, target, test)
        changed = list(lines)
        line = changed[index]
        changed[index] = line[:5] + f"{int(line[5:], 16) ^ QUEUE_STALL:016x}\n"
        print(f"queue stall mutants: {target}/{test}.rdbk line {index + 1}: "
              f"{line.strip()} -> {changed[index].strip()}")
        with open(os.path.join(target, f"{test}.rdbk"), "w") as stream:
            stream.writelines(changed)
        made.append(target)
    return made


if __name__ == "__main__":
    main("queue stall mutants", "STATUS.QUEUE_STALL", MUTANTS, (TOP, CONFIG, PACKAGE), bad_cases,
         "a wrong bit 6", ["queue_stall"], EQUIVALENT)
