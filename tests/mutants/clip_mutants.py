#!/usr/bin/env python3
# Clip flag mutants

import os

from mutant_bench import EditError, copy_case, main

REINT = "rtl/tsp_reint.sv"
EAST = "rtl/tsp_tx_east.sv"

ABOVE = "  assign above[m] = average[m] > OUTPUT_WIDTH'(32767);\n"
BELOW = "  assign below[m] = average[m] < OUTPUT_WIDTH'(-32768);\n"
LOAD = "    result_clipped <= |(above | below);\n"
TAG = "  assign result_tag = {row, 1'b0, result_clipped, averaged, result_word};\n"
EAST_RESET = "    if (!rst_n) begin\n      tp_valid <= 1'b0;\n      tp_kind <= 1'b0;\n      tp_tag <= '0;\n"


def edit(line, old, new, source=REINT):
    return (source, line, line.replace(old, new, 1))


def drop_position(position):
    mask = "".join("0" if bit == position else "1" for bit in range(3, -1, -1))
    return edit(LOAD, "|(above | below)", f"|((above | below) & 4'b{mask})")


MUTANTS = {
    "above_or_equal": edit(ABOVE, ">", ">="),
    "above_less": edit(ABOVE, ">", "<"),
    "above_limit_32766": edit(ABOVE, "32767", "32766"),
    "above_limit_32768": edit(ABOVE, "32767", "32768"),
    "below_or_equal": edit(BELOW, "<", "<="),
    "below_greater": edit(BELOW, "<", ">"),
    "below_limit_32767": edit(BELOW, "-32768", "-32767"),
    "below_limit_32769": edit(BELOW, "-32768", "-32769"),
    "flag_and_of_sides": edit(LOAD, "above | below", "above & below"),
    "flag_above_only": edit(LOAD, "|(above | below)", "|above"),
    "flag_below_only": edit(LOAD, "|(above | below)", "|below"),
    "flag_all_channels": edit(LOAD, "|(above | below)", "&(above | below)"),
    "flag_odd_channels": edit(LOAD, "|(above | below)", "^(above | below)"),
    "flag_without_channel_0": drop_position(0),
    "flag_without_channel_1": drop_position(1),
    "flag_without_channel_2": drop_position(2),
    "flag_without_channel_3": drop_position(3),
    "register_stuck_0": edit(LOAD, "|(above | below)", "1'b0"),
    "register_stuck_1": edit(LOAD, "|(above | below)", "1'b1"),
    "register_inverted": edit(LOAD, "|(above | below)", "~|(above | below)"),
    "register_held": edit(LOAD, "|(above | below)", "result_clipped"),
    "register_sticky": edit(LOAD, "|(above | below)", "result_clipped | (|(above | below))"),
    "tag_bit_5": edit(TAG, "1'b0, result_clipped", "result_clipped, 1'b0"),
    "tag_bit_3": edit(TAG, "result_clipped, averaged", "averaged, result_clipped"),
    "tag_bit_5_set": edit(TAG, "1'b0, result_clipped", "1'b1, result_clipped"),
    "tag_inverted": edit(TAG, "result_clipped", "~result_clipped"),
    "tag_release_1_1": edit(TAG, "1'b0, result_clipped, averaged", "2'b00, averaged"),

    # Tag bit 4 on the port outlives the reset's assertion: until the first clock
    # edge in reset, as a flop without asynchronous clear, or for the whole reset.
    # In function mode the reset request clears the flag first, so only the exit
    # from test mode in reset_assert, with the clock stopped, shows them.
    "east_flag_without_async_clear": edit(EAST_RESET, "tp_tag <= '0;",
                                          "tp_tag <= word_clk ? '0 : tp_tag & TAG_WIDTH'(12'h010);",
                                          EAST),
    "east_flag_held_in_reset": edit(EAST_RESET, "tp_tag <= '0;",
                                    "tp_tag <= tp_tag & TAG_WIDTH'(12'h010);", EAST),
}


def bad_cases(cases, folder, test):
    """Copies of a case with bit 4 of one tag inverted: the first row word and
    the first readback whose tags have it set."""
    made = []
    for suffix, column in (("rows", 2), ("rdbk", 3)):
        target = os.path.join(folder, f"bad_{suffix}")
        copy_case(cases, target, test)
        path = os.path.join(target, f"{test}.{suffix}")
        with open(path) as stream:
            lines = stream.readlines()
        for index, line in enumerate(lines):
            if line.startswith("//") or not int(line[column], 16) & 1:
                continue
            lines[index] = line[:column] + f"{int(line[column], 16) ^ 1:x}" + line[column + 1:]
            print(f"clip mutants: {path} line {index + 1}: {line.strip()} -> {lines[index].strip()}")
            break
        else:
            raise EditError(f"{path}: no tag with bit 4 set")
        with open(path, "w") as stream:
            stream.writelines(lines)
        made.append(target)
    return made


if __name__ == "__main__":
    main("clip mutants", "the clip flag", MUTANTS, (REINT, EAST), bad_cases, "a wrong tag bit 4",
         ["clipping", "clip_reset", "reset_assert"])
