#!/usr/bin/env python3
"""Check that hand-off SDC files stand alone."""

import bisect
import re
import sys

CONSTRAINTS = {
    "create_clock", "create_generated_clock", "current_design", "current_instance", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one",
    "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_dynamic_power",
    "set_max_fanout", "set_max_leakage_power", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number", "set_propagated_clock",
    "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
    "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list",
}
FILE_COMMANDS = re.compile(r"^(source|read_\w+|open|file|exec|load|package|glob|cd|pwd|uplevel|eval|interp)$")
PATH_LIKE = re.compile(r"(^|\s)(/|~|\.\.?/)|\.(tcl|sdc|lib|db|lef|spef|gz)(\s|$)")
VARIABLE = re.compile(r"\$(\{[^}]*\}|(::)?[A-Za-z0-9_]+(::[A-Za-z0-9_]+)*)")


class Unparsed(Exception):
    def __init__(self, position, reason):
        super().__init__(reason)
        self.position = position
        self.reason = reason


class Word:
    def __init__(self, text, quoted_by):
        self.text = text
        self.quoted_by = quoted_by
        self.variables = []
        self.commands = []


class Script:
    """Just enough of Tcl's rules to split an SDC file into its commands."""

    def __init__(self, text):
        self.text = text
        self.newlines = [index for index, char in enumerate(text) if char == "\n"]

    def line(self, position):
        return bisect.bisect_left(self.newlines, position) + 1

    def parse(self, position=0, closing=None):
        text = self.text
        commands = []
        while True:
            while position < len(text):
                if text[position] in " \t\r\n;":
                    position += 1
                elif text.startswith("\\\n", position):
                    position += 2
                else:
                    break
            if position >= len(text):
                if closing:
                    raise Unparsed(position, f"no closing {closing}")
                return commands, position
            if closing and text[position] == closing:
                return commands, position + 1
            if text[position] == "#":
                while position < len(text) and text[position] != "\n":
                    position += 2 if text[position] == "\\" else 1
                continue
            start = position
            words = []
            while True:
                while position < len(text) and (text[position] in " \t\r" or text.startswith("\\\n", position)):
                    position += 2 if text[position] == "\\" else 1
                if position >= len(text) or text[position] in "\n;" or (closing and text[position] == closing):
                    break
                word, position = self.word(position, closing)
                words.append(word)
            commands.append((start, words))

    def word(self, position, closing):
        text = self.text
        if text.startswith("{*}", position) and position + 3 < len(text) and text[position + 3] not in " \t\r\n;":
            position += 3
        if text[position] == "{":
            depth = 0
            start = position
            while position < len(text):
                char = text[position]
                if char == "\\":
                    position += 2
                    continue
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        word = Word(text[start + 1:position], "{")
                        position += 1
                        self.check_end(position, closing)
                        return word, position
                position += 1
            raise Unparsed(start, "unbalanced braces")
        quoted = text[position] == '"'
        if quoted:
            position += 1
        start = position
        word = Word("", '"' if quoted else "")
        pieces = []
        while True:
            if position >= len(text):
                if quoted:
                    raise Unparsed(start, "unbalanced quotes")
                break
            char = text[position]
            if quoted and char == '"':
                position += 1
                self.check_end(position, closing)
                break
            if not quoted and (char in " \t\r\n;" or (closing and char == closing)):
                break
            if char == "\\":
                pieces.append(text[position:position + 2])
                position += 2
                continue
            if char == "[":
                nested, position = self.parse(position + 1, "]")
                word.commands.append(nested)
                pieces.append("[...]")
                continue
            if char == "$":
                match = VARIABLE.match(text, position)
                if match:
                    word.variables.append(match.group())
                    pieces.append(match.group())
                    position = match.end()
                    continue
            pieces.append(char)
            position += 1
        word.text = "".join(pieces)
        return word, position

    def check_end(self, position, closing):
        text = self.text
        if position < len(text) and text[position] not in " \t\r\n;" and not text.startswith("\\\n", position) \
                and not (closing and text[position] == closing):
            raise Unparsed(position, "extra characters after a closing brace or quote")


def problems_of(script, commands, nested=False):
    found = []
    counts = {}
    for start, words in commands:
        line = script.line(start)
        if not words:
            continue
        head = words[0]
        if head.variables or head.commands or head.quoted_by:
            found.append((line, "command name is not a plain word"))
            continue
        name = head.text
        counts[name] = counts.get(name, 0) + 1
        if FILE_COMMANDS.match(name):
            found.append((line, f"{name} reads or runs something outside the file"))
        elif name == "set" and not nested and len(words) == 3 and words[1].text == "sdc_version":
            pass
        elif name not in (QUERIES if nested else CONSTRAINTS):
            found.append((line, f"{name} is not {'an object query' if nested else 'a constraint command'}"))
        for word in words:
            for variable in word.variables:
                found.append((line, f"uses the variable {variable}, which the file never sets"))
            if PATH_LIKE.search(word.text):
                found.append((line, f"'{word.text.strip()[:60]}' looks like a file path"))
            for inner in word.commands:
                inner_found, inner_counts = problems_of(script, inner, nested=True)
                found += inner_found
                for key, value in inner_counts.items():
                    counts[key] = counts.get(key, 0) + value
    return found, counts


def check(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}", flush=True)
        return False
    script = Script(text)
    try:
        commands, _ = script.parse()
    except Unparsed as error:
        print(f"FAIL {path}: unparsed line {script.line(error.position)} ({error.reason})", flush=True)
        return False
    found, counts = problems_of(script, commands)
    top = sum(1 for _, words in commands if words)
    if not top:
        print(f"FAIL {path}: no commands", flush=True)
        return False
    if "create_clock" not in counts:
        found.append((0, "no create_clock"))
    for line, reason in found[:20]:
        print(f"FAIL {path}:{line}: {reason}", flush=True)
    if len(found) > 20:
        print(f"FAIL {path}: {len(found) - 20} more problems", flush=True)
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()) if name not in QUERIES)
    if found:
        return False
    print(f"ok   {path}: {top} commands ({summary})", flush=True)
    return True


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: sdc_standalone.py FILE.sdc ...")
    results = [check(path) for path in sys.argv[1:]]
    if not all(results):
        print(f"FAIL: {results.count(False)} of {len(results)} SDC files do not stand alone", flush=True)
        sys.exit(1)
    print(f"PASS: {len(results)} SDC files stand alone", flush=True)


if __name__ == "__main__":
    main()
