#!/usr/bin/env python3
"""Virus activity check"""

import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(\()|(\))|("[^"]*")|((?:\\.|[^\s()"\\])+))')
HEADER_KEYS = {"SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION",
               "DIVIDER", "TIMESCALE", "DURATION"}
COUNT_KEYS = {"T0", "T1", "TX", "TZ", "TB", "TC", "IG"}
NET_LINE = re.compile(r"\s*\(((?:\\.|[^\s()\"\\])+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)\s*")
UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}


def fail(message):
    print(f"virus check: {message}")
    print("virus check: FAIL")
    sys.exit(1)


class Reader:
    """Parse a SAIF file into its header and the nets of every instance path"""

    def __init__(self, path):
        self.path = path
        try:
            self.source = open(path, encoding="ascii")
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.line = 0
        self.pending = []
        self.header = {}
        self.nets = {}

    def raw_line(self):
        """Give the next line, or None at the end of the file"""
        try:
            text = self.source.readline()
        except UnicodeDecodeError:
            fail(f"{self.path}: not a text file")
        if not text:
            return None
        self.line += 1
        return text.rstrip("\n")

    def split(self, text):
        position = 0
        found_tokens = []
        while position < len(text):
            found = TOKEN.match(text, position)
            if not found:
                if text[position:].strip():
                    fail(f"{self.path}:{self.line}: unparsed line: {text.strip()[:80]}")
                break
            position = found.end()
            found_tokens.append(found.group(found.lastindex))
        return found_tokens

    def next(self, required=True):
        while not self.pending:
            text = self.raw_line()
            if text is None:
                if required:
                    fail(f"{self.path}: the file ends inside a group after line {self.line}, so it is cut off")
                return None
            self.pending = self.split(text)
        return self.pending.pop(0)

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            fail(f"{self.path}:{self.line}: found {token} where {wanted} belongs")

    def number(self):
        token = self.next()
        if not re.fullmatch(r"\d+", token):
            fail(f"{self.path}:{self.line}: found {token} where a count belongs")
        return int(token)

    def read(self):
        self.expect("(")
        self.expect("SAIFILE")
        instances = 0
        while True:
            token = self.next()
            if token == ")":
                break
            if token != "(":
                fail(f"{self.path}:{self.line}: found {token} at the top level")
            key = self.next()
            if key == "INSTANCE":
                self.instance([])
                instances += 1
            elif key in HEADER_KEYS:
                values = []
                while (token := self.next()) != ")":
                    if token == "(":
                        fail(f"{self.path}:{self.line}: a group inside {key}")
                    values.append(token.strip('"'))
                self.header[key] = values
            else:
                fail(f"{self.path}:{self.line}: unknown header entry {key}")
        token = self.next(required=False)
        if token is not None:
            fail(f"{self.path}:{self.line}: text after the end of the file: {token}")
        if instances == 0:
            fail(f"{self.path}: no instance")

    def instance(self, parent):
        name = self.next()
        if name in ("(", ")"):
            fail(f"{self.path}:{self.line}: an instance without a name")
        path = parent + [name.replace("\\", "")]
        self.nets.setdefault(tuple(path), {})
        while True:
            token = self.next()
            if token == ")":
                return
            if token.startswith('"') and token.endswith('"'):
                continue
            if token != "(":
                fail(f"{self.path}:{self.line}: found {token} inside instance {'/'.join(path)}")
            key = self.next()
            if key == "INSTANCE":
                self.instance(path)
            elif key in ("NET", "PORT"):
                self.net_list(tuple(path))
            else:
                fail(f"{self.path}:{self.line}: unknown entry {key} in instance {'/'.join(path)}")

    def net_list(self, path):
        nets = self.nets[path]
        while True:
            # Take a whole net line at once where it has the usual form
            if not self.pending:
                text = self.raw_line()
                if text is None:
                    fail(f"{self.path}: the file ends inside a net list after line {self.line}, so it is cut off")
                found = NET_LINE.fullmatch(text)
                if found:
                    name, low, high, unknown, toggles = found.groups()
                    nets[name.replace("\\", "")] = {"T0": int(low), "T1": int(high), "TX": int(unknown), "TC": int(toggles)}
                    continue
                self.pending = self.split(text)
            token = self.next()
            if token == ")":
                return
            if token != "(":
                fail(f"{self.path}:{self.line}: found {token} in a net list")
            name = self.next().replace("\\", "")
            counts = {}
            while (token := self.next()) != ")":
                if token != "(":
                    fail(f"{self.path}:{self.line}: found {token} in net {name}")
                key = self.next()
                if key not in COUNT_KEYS:
                    fail(f"{self.path}:{self.line}: unknown count {key} of net {name}")
                counts[key] = self.number()
                self.expect(")")
            if "TC" not in counts or "T0" not in counts or "T1" not in counts:
                fail(f"{self.path}:{self.line}: net {name} lacks T0, T1 or TC")
            nets[name] = counts


DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?((?:\\\S+|\w+)(?:\s*,\s*(?:\\\S+|\w+))*)\s*;\s*")
DECLARATION_START = re.compile(r"\s*(input|output|inout|wire|reg|tri|wand|wor|supply0|supply1)\b")
MODULE = re.compile(r"\s*module\s+(\w+)")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(")


def read_netlists(paths):
    """Give the nets and the instances of every module of some netlist files"""
    modules = {}
    for path in paths:
        try:
            lines = open(path, encoding="ascii").read().split("\n")
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read the netlist {path}: {getattr(error, 'strerror', None) or error}")
        module = None
        statement = None
        for number, line in enumerate(lines, 1):
            if module is None:
                found = MODULE.match(line)
                if found:
                    module = modules.setdefault(found.group(1), {"nets": set(), "instances": []})
                continue

            # Gather an instance's pins up to the end of its statement
            text = line
            if statement is None:
                found = INSTANCE.match(line)
                if found:
                    statement = [found.group(1), found.group(2).replace("\\", ""), ""]
                    text = line[found.end() - 1:]
            if statement is not None:
                if line.strip() == "endmodule":
                    fail(f"{path}:{number}: the instance {statement[1]} has no end")
                statement[2] += " " + text
                if line.rstrip().endswith(");"):
                    module["instances"].append((statement[0], statement[1], PIN.findall(statement[2])))
                    statement = None
                continue

            if line.strip() == "endmodule":
                module = None
                continue
            if DECLARATION_START.match(line):
                found = DECLARATION.fullmatch(line)
                if not found:
                    fail(f"{path}:{number}: unparsed declaration: {line.strip()[:80]}")
                kind, left, right, names = found.groups()
                for name in re.split(r"\s*,\s*", names):
                    name = name.replace("\\", "")
                    if left is None:
                        module["nets"].add(name)
                    else:
                        low, high = sorted((int(left), int(right)))
                        module["nets"].update(f"{name}[{bit}]" for bit in range(low, high + 1))
        if module is not None:
            fail(f"{path}: the last module has no endmodule, so the file is cut off")
    return modules


def count_named(reader, modules, top, scope, duration):
    """Count the nets and cell pins of every instance of the netlists below the block, and those
    that the file names"""
    rows = []
    pending = [(top, scope)]
    while pending:
        module, path = pending.pop(0)
        nets = modules[module]["nets"]
        recorded = reader.nets.get(path, {})
        named = [recorded[name] for name in nets if name in recorded]
        unknown = sum(1 for counts in named if counts.get("TX", 0) >= duration)
        pins = 0
        named_pins = 0
        for child, name, child_pins in modules[module]["instances"]:
            if child in modules:
                pending.append((child, path + (name,)))
                continue

            # A bus pin of a macro is named bit by bit
            cell = {re.sub(r"\[\d+\]$", "", net) for net in reader.nets.get(path + (name,), {})}
            pins += len(child_pins)
            named_pins += sum(1 for pin in child_pins if pin in cell)
        rows.append({"path": path, "module": module, "nets": len(nets), "named": len(named),
                     "unknown": unknown, "pins": pins, "named_pins": named_pins})
    return rows


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Check that a SAIF file covers the virus window")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--scope", required=True, help="instance of the block, such as tb.dut")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--data", nargs="+", required=True, help="data buses of a partition")
    parser.add_argument("--macro", default="u_macro", help="instance of the SRAM macro in its wrapper")
    parser.add_argument("--clock-tolerance", type=float, default=0.01,
                        help="largest relative difference of the clock's toggles from two per period")
    parser.add_argument("--netlist", nargs="+", help="netlist files of the block, whose nets the file must name")
    parser.add_argument("--netlist-top", help="module of the block in the netlists")
    parser.add_argument("--min-named", type=float, default=99.0,
                        help="least share in percent of the netlists' nets and cell pins that the file names, "
                             "in every instance and in all")
    arguments = parser.parse_args()

    window_ps = (arguments.end_ns - arguments.start_ns) * 1000.0
    period_ps = arguments.period_ns * 1000.0
    if window_ps <= 0 or period_ps <= 0:
        fail(f"empty window {arguments.start_ns} to {arguments.end_ns} ns or period {arguments.period_ns} ns")
    print(f"virus check: reading {arguments.saif}, window {arguments.start_ns} to {arguments.end_ns} ns")

    # Parse the whole file
    reader = Reader(arguments.saif)
    reader.read()
    header = reader.header
    net_count = sum(len(nets) for nets in reader.nets.values())
    print(f"virus check: {len(reader.nets)} instances, {net_count} nets")

    # Read the time unit and the duration
    try:
        scale = header["TIMESCALE"]
        if len(scale) == 1:
            found = re.fullmatch(r"(\d+)([a-z]+)", scale[0])
            scale = list(found.groups()) if found else scale
        unit_ps = int(scale[0]) * UNITS_PS[scale[1]]
        duration = int(header["DURATION"][0])
    except (KeyError, IndexError, ValueError):
        fail(f"no readable TIMESCALE and DURATION in the header: {header}")
    duration_ps = duration * unit_ps
    divider = header.get("DIVIDER", ["/"])[0] or "/"

    failures = []

    # Compare the duration with the window
    print(f"virus check: duration {duration_ps / 1000.0:.3f} ns against the window's {window_ps / 1000.0:.3f} ns")
    if abs(duration_ps - window_ps) > period_ps:
        failures.append(f"the duration differs from the window by {(duration_ps - window_ps) / 1000.0:.3f} ns, "
                        f"more than one period")

    # Hold every net's times to the duration
    uneven = [(path, name) for path, nets in reader.nets.items() for name, counts in nets.items()
              if counts["T0"] + counts["T1"] + counts.get("TX", 0) + counts.get("TZ", 0) != duration]
    if uneven:
        path, name = uneven[0]
        failures.append(f"{len(uneven)} nets whose times do not add up to the duration, "
                        f"the first {divider.join(path)}{divider}{name}")

    # Find the block and its partitions
    scope = tuple(re.split(r"[./]", arguments.scope))
    if scope not in reader.nets:
        fail(f"no instance {divider.join(scope)}; the file holds {', '.join(divider.join(path) for path in list(reader.nets)[:4])}")
    print(f"virus check: block instance {divider.join(scope)} found")
    missing = [name for name in arguments.partitions if scope + (name,) not in reader.nets]
    if missing:
        failures.append(f"no partition {', '.join(missing)} under {divider.join(scope)}")

    # Count the clock's toggles
    clock = reader.nets[scope].get(arguments.clock)
    if clock is None:
        failures.append(f"no net {arguments.clock} in {divider.join(scope)}")
    else:
        expected = 2.0 * duration_ps / period_ps
        print(f"virus check: {arguments.clock} toggles {clock['TC']} times, {expected:.1f} expected at {arguments.period_ns} ns")
        if clock["TC"] == 0:
            failures.append(f"{arguments.clock} never toggles")
        elif abs(clock["TC"] - expected) > arguments.clock_tolerance * expected:
            failures.append(f"{arguments.clock} toggles {clock['TC']} times, not within "
                            f"{arguments.clock_tolerance:.0%} of {expected:.1f}")

    # Count the data toggles of each partition
    for partition in arguments.partitions:
        nets = reader.nets.get(scope + (partition,))
        if nets is None:
            continue
        for bus in arguments.data:
            bits = [counts for name, counts in nets.items() if re.fullmatch(re.escape(bus) + r"(\[\d+\])?", name)]
            toggles = sum(counts["TC"] for counts in bits)
            unknown = sum(1 for counts in bits if counts.get("TX", 0) > 0)
            print(f"virus check: {partition} {bus}: {len(bits)} bits, {toggles} toggles, {unknown} bits unknown for a time")
            if not bits:
                failures.append(f"no net {bus} in {partition}")
            elif toggles == 0:
                failures.append(f"{partition} {bus} never toggles")

    # Report how often each SRAM's clock runs
    rates = {}
    for path, nets in reader.nets.items():
        if path[:len(scope)] != scope or arguments.clock not in nets:
            continue
        # A flat netlist names the macro after its wrapper, as in u_way0.u_macro
        if path[-1] == arguments.macro:
            sram = path[-2]
        elif path[-1].endswith("." + arguments.macro):
            sram = path[-1][:-len(arguments.macro) - 1]
        else:
            continue
        cycles = duration_ps / period_ps
        rates.setdefault(sram, []).append(nets[arguments.clock]["TC"] / 2.0 / cycles)
    for name in sorted(rates):
        values = rates[name]
        print(f"virus check: {name} clock runs in {min(values):.1%} to {max(values):.1%} of cycles over {len(values)} partitions")

    # Count the netlists' nets and cell pins that the file names, each partition copy on its own
    if arguments.netlist:
        if not arguments.netlist_top:
            fail("give --netlist-top with --netlist")
        modules = read_netlists(arguments.netlist)
        if arguments.netlist_top not in modules:
            fail(f"no module {arguments.netlist_top} in {', '.join(arguments.netlist)}")
        rows = count_named(reader, modules, arguments.netlist_top, scope, duration)
        for row in rows:
            where = f"{divider.join(row['path'])} ({row['module']})"
            print(f"virus check: {where}: {row['named']} of {row['nets']} nets named "
                  f"({share(row['named'], row['nets']):.2f}%), {row['named_pins']} of {row['pins']} cell pins "
                  f"({share(row['named_pins'], row['pins']):.2f}%), {row['unknown']} nets unknown for the whole window")
            if share(row["named"], row["nets"]) < arguments.min_named:
                failures.append(f"{divider.join(row['path'])} names {share(row['named'], row['nets']):.2f}% "
                                f"of the nets of {row['module']}, below {arguments.min_named:g}%")
            if share(row["named_pins"], row["pins"]) < arguments.min_named:
                failures.append(f"{divider.join(row['path'])} names {share(row['named_pins'], row['pins']):.2f}% "
                                f"of the cell pins of {row['module']}, below {arguments.min_named:g}%")

        # Hold the whole block to the same bound
        for kind, part, whole in (("nets", "named", "nets"), ("cell pins", "named_pins", "pins")):
            part = sum(row[part] for row in rows)
            whole = sum(row[whole] for row in rows)
            print(f"virus check: netlists: {part} of {whole} {kind} named over {len(rows)} instances "
                  f"({share(part, whole):.2f}%), at least {arguments.min_named:g}% required")
            if share(part, whole) < arguments.min_named:
                failures.append(f"the file names {share(part, whole):.2f}% of the netlists' {whole} {kind}, "
                                f"below {arguments.min_named:g}%")

    for failure in failures:
        print(f"virus check: {failure}")
    if failures:
        print("virus check: FAIL")
        sys.exit(1)
    print("virus check: PASS")


if __name__ == "__main__":
    main()
