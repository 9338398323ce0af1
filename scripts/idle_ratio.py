# ============================================================================
# idle_ratio.py  Pin activity of one window for OpenSTA
# ============================================================================
# Usage: idle_ratio.py window START.saif END.saif SCOPE MODULE PATH OUTPUT.saif NETLIST...
#        idle_ratio.py netlist NETLIST.v RENAMED.v
#        idle_ratio.py spef PARASITICS.spef RENAMED.spef
#
# Verilator writes the activity of nets, and OpenSTA's SAIF reader takes
# only pins of instances, so each cell pin of MODULE gets the activity of
# the net on it. SCOPE is MODULE's instance path in the simulation, PATH
# its path in the timed design (- for the design's top). Both
# activity files are recorded from time zero by the same run, one ending
# where the window opens and one where it closes, and the window is their
# difference. The output's top instance is named "window".
#
# The reader takes no slash inside a name either, and most of the netlist's
# names hold one (g_output[1].u_rotation/_00216_). The slash is written as a
# double underscore in the output and in renamed copies of the netlist and
# parasitics, which change no cell or connection.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))
from chains import NetlistError, bits_of, parse  # noqa: E402

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
SLASH = "__"


def saif_name(name):
    """A netlist name as the reader looks it up: slashes renamed, brackets escaped."""
    return name.replace("/", SLASH).replace("[", "\\[").replace("]", "\\]")


def read_activity(path, scope):
    """Duration and {net: (high, unknown, toggles)} of the nets directly in scope."""
    wanted = scope.split("/")
    stack = []
    duration = None
    nets = {}
    depth = 0
    depths = []
    with open(path) as handle:
        for line in handle:
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
            match = INSTANCE.match(line)
            if match:
                stack.append(match.group(1).replace("\\", ""))
                depths.append(depth)
            elif stack == wanted:
                match = NET.match(line)
                if match:
                    nets[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(5)),
                                                              int(match.group(7)))
            depth += line.count("(") - line.count(")")
            while depths and depth <= depths[-1]:
                stack.pop()
                depths.pop()
    if duration is None:
        raise ValueError(f"{path} has no DURATION")
    if not nets:
        raise ValueError(f"{path} has no nets in {scope}")
    return duration, nets


def window(start_path, end_path, scope, module_name, path, output_path, *netlists):
    start_duration, start_nets = read_activity(start_path, scope)
    end_duration, end_nets = read_activity(end_path, scope)
    duration = end_duration - start_duration
    if duration <= 0:
        raise ValueError(f"the end file is not later than the start file ({duration} ps)")
    modules = parse(netlists)
    if module_name not in modules:
        raise ValueError(f"no module {module_name} in {' '.join(netlists)}")
    module = modules[module_name]
    aliases = dict(module.aliases)
    aliases.update((right, left) for left, right in module.aliases)

    def activity(net):
        for name in (net, aliases.get(net)):
            if name in end_nets and name in start_nets:
                high = end_nets[name][0] - start_nets[name][0]
                unknown = end_nets[name][1] - start_nets[name][1]
                toggles = end_nets[name][2] - start_nets[name][2]
                if high < 0 or toggles < 0 or high + unknown > duration:
                    raise ValueError(f"{name} has no consistent window")
                return high, unknown, toggles
        if net.startswith("constant_"):
            high = duration if net.endswith("1") else 0
            return high, 0, 0
        return None

    def entry(indent, name, values):
        high, unknown, toggles = values
        return (f"{indent}({saif_name(name)} (T0 {duration - high - unknown}) (T1 {high}) "
                f"(TZ 0) (TX {unknown}) (TB 0) (TC {toggles}))\n")

    pins = 0
    missing = []
    with open(output_path, "w") as output:
        output.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n"
                     "(PROGRAM_NAME \"idle_ratio.py\")\n(DIVIDER / )\n(TIMESCALE 1ps)\n"
                     f"(DURATION {duration})\n (INSTANCE window\n")
        levels = [] if path == "-" else path.split("/")
        for level in levels:
            output.write(f"  (INSTANCE {saif_name(level)}\n")
        ports = []
        if not levels:
            for port in module.ports:
                for net in bits_of(port, module.widths):
                    values = activity(net)
                    if values is not None:
                        ports.append(entry("   ", net, values))
        if ports:
            output.write(f"  (NET\n{''.join(ports)}  )\n")
        for cell, name, connections in module.instances:
            lines = []
            for pin, expression in connections.items():
                bits = bits_of(expression, module.widths)
                if len(bits) != 1:
                    continue
                values = activity(bits[0])
                pins += 1
                if values is None:
                    missing.append(f"{name}/{pin}")
                    continue
                lines.append(entry("    ", pin, values))
            if lines:
                output.write(f"  (INSTANCE {saif_name(name)}\n   (NET\n{''.join(lines)}   )\n  )\n")
        output.write("  )\n" * len(levels) + " )\n)\n")
    covered = 100.0 * (pins - len(missing)) / max(pins, 1)
    print(f"idle_ratio: {scope}: window of {duration} ps from {start_duration} ps, "
          f"{pins - len(missing)} of {pins} pins ({covered:.1f}%)")
    if missing:
        print(f"idle_ratio: no activity for {len(missing)} pins, for example {', '.join(missing[:3])}")
    if covered < 99.0:
        raise ValueError(f"only {covered:.1f}% of the pins in {scope} have activity")


def rename_netlist(source_path, renamed_path):
    """Slashes of escaped identifiers become SLASH, with no two names merged."""
    text = open(source_path).read()
    names = set(re.findall(r"\\\S+", text))
    renamed = {name: name.replace("/", SLASH) for name in names if "/" in name}
    if len(set(renamed.values()) | (names - set(renamed))) != len(names):
        raise ValueError("renaming slashes would merge two names")
    text = re.sub(r"\\\S+", lambda match: renamed.get(match.group(0), match.group(0)), text)
    open(renamed_path, "w").write(text)
    print(f"idle_ratio: {len(renamed)} names with a slash renamed in {renamed_path}")


def rename_spef(source_path, renamed_path):
    """SPEF escapes a slash inside a name, so only escaped slashes change."""
    text = open(source_path).read()
    open(renamed_path, "w").write(text.replace("\\/", SLASH))


if __name__ == "__main__":
    commands = {"window": (window, 7), "netlist": (rename_netlist, 2), "spef": (rename_spef, 2)}
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    arguments = sys.argv[2:]
    if command not in commands or len(arguments) < commands[command][1] or \
            (command != "window" and len(arguments) != commands[command][1]):
        print("usage: idle_ratio.py window START.saif END.saif SCOPE MODULE PATH OUTPUT.saif NETLIST...")
        print("       idle_ratio.py netlist NETLIST.v RENAMED.v")
        print("       idle_ratio.py spef PARASITICS.spef RENAMED.spef")
        sys.exit(2)
    try:
        commands[command][0](*arguments)
    except (OSError, ValueError, NetlistError) as error:
        print(f"FAIL {command}: {error}")
        sys.exit(1)
