#!/usr/bin/env python3
# =============================================================================
# eco_splice.py : rerouted nets into a metal fix's patched DEF
# =============================================================================
"""Replace the NETS entries of a metal fix's touched nets in the patched DEF
by those of the router's scratch DEF, and leave every other line as it is.

usage: eco_splice.py PATCHED_DEF ROUTED_DEF TOUCHED OUT_DEF
"""

import os
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 5


class DefError(Exception):
    pass


class Def:
    """Sections of a DEF file, kept as its own lines."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path, "rb") as handle:
                self.lines = handle.read().decode("latin-1").splitlines(keepends=True)
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        self.headers = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if len(words) == 3 and words[1].isdigit() and words[2] == ";" and not line[0].isspace():
                if words[0] in self.headers:
                    raise DefError(f"{path}:{index + 1}: second {words[0]} section")
                self.headers[words[0]] = index
        if "NETS" not in self.headers:
            raise DefError(f"{path}: no NETS section")

    def section_end(self, name):
        start = self.headers[name]
        for index in range(start + 1, len(self.lines)):
            if self.lines[index].split() == ["END", name]:
                return index
        raise DefError(f"{self.path}:{start + 1}: {name} section has no END")

    def text(self, name):
        if name not in self.headers:
            return None
        return "".join(self.lines[self.headers[name]:self.section_end(name) + 1])

    def entries(self, name):
        """Name -> (first line, last line, words) of each entry of a section."""
        if name not in self.headers:
            return {}
        start = self.headers[name]
        end = self.section_end(name)
        count = int(self.lines[start].split()[1])
        found = {}
        index = start + 1
        while index < end:
            words = self.lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"{self.path}:{index + 1}: unparsed line in {name}")
            first = index
            while words[-1] != ";":
                index += 1
                if index >= end:
                    raise DefError(f"{self.path}:{first + 1}: entry {words[1]} has no closing semicolon")
                words.extend(self.lines[index].split())
            if words[1] in found:
                raise DefError(f"{self.path}:{first + 1}: {name} entry {words[1]} given twice")
            found[words[1]] = (first, index, words)
            index += 1
        if len(found) != count:
            raise DefError(f"{self.path}:{start + 1}: {name} declares {count} entries and holds {len(found)}")
        return found


def parse_net(words, where):
    """Connections, other statements and routing statements of a NETS entry."""
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise DefError(f"{where}: connection without closing parenthesis")
        connections.append(" ".join(words[index + 1:close]))
        index = close + 1
    statements = []
    for word in words[index:-1]:
        if word == "+":
            statements.append([])
        elif not statements:
            raise DefError(f"{where}: unparsed word {word}")
        else:
            statements[-1].append(word)
    others = sorted(" ".join(statement) for statement in statements if statement[0] not in ROUTING)
    routing = [statement for statement in statements if statement[0] in ROUTING]
    return sorted(connections), others, routing


def via_names(routing, where):
    """Names of the vias placed by routing statements."""
    names = set()
    for statement in routing:
        words = statement[1:]
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                try:
                    index = words.index(")", index) + 1
                except ValueError:
                    raise DefError(f"{where}: point without closing parenthesis")
            elif word == "NEW":
                index += 2
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word in ("RECT", "VIRTUAL"):
                index += 1
            else:
                names.add(word)
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    index += 1
    return names


def read_touched(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle]
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    touched = list(dict.fromkeys(name for name in names if name))
    if not touched:
        raise DefError(f"{path}: no net listed")
    return touched


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return " ".join(names[:SHOWN]) + more


def splice(patched, routed, touched):
    errors = []

    # Same cells, pins and nets in both files
    for name in ("COMPONENTS", "PINS"):
        if patched.text(name) != routed.text(name):
            errors.append(f"{name} section differs between the patched and the routed DEF")
    patched_nets = patched.entries("NETS")
    routed_nets = routed.entries("NETS")
    patched_all = set(patched_nets) | set(patched.entries("SPECIALNETS"))
    routed_all = set(routed_nets) | set(routed.entries("SPECIALNETS"))
    if patched_all != routed_all:
        errors.append(f"net count changed from {len(patched_all)} to {len(routed_all)}: "
                      f"missing {listed(patched_all - routed_all) or 'none'}, "
                      f"added {listed(routed_all - patched_all) or 'none'}")

    # Touched nets routed, with the patched DEF's connections and rule
    patched_vias = patched.entries("VIAS")
    routed_vias = routed.entries("VIAS")
    for name in touched:
        if name not in patched_nets:
            errors.append(f"touched net {name} is not in the NETS of the patched DEF")
            continue
        if name not in routed_nets:
            errors.append(f"touched net {name} is not in the NETS of the routed DEF")
            continue
        first, _, words = patched_nets[name]
        before, before_others, _ = parse_net(words, f"{patched.path}:{first + 1}")
        first, _, words = routed_nets[name]
        where = f"{routed.path}:{first + 1}"
        after, after_others, routing = parse_net(words, where)
        if before != after:
            lost = [pin for pin in before if pin not in after]
            gained = [pin for pin in after if pin not in before]
            errors.append(f"touched net {name} has other connections in the routed DEF: "
                          f"lost {lost or 'none'}, gained {gained or 'none'}")
        if before_others != after_others:
            errors.append(f"touched net {name} has other statements in the routed DEF: "
                          f"{before_others} against {after_others}")
        if not any(len(statement) > 2 for statement in routing):
            if len(after) < 2:
                print(f"Touched net {name} has {len(after)} connection and needs no routing")
            else:
                errors.append(f"touched net {name} has no routing in the routed DEF")
        for via in via_names(routing, where):
            if via in routed_vias and (via not in patched_vias or
                                       patched_vias[via][2] != routed_vias[via][2]):
                errors.append(f"touched net {name} uses via {via}, which the patched DEF lacks or defines otherwise")

    # Held nets come back special, so routing on any other regular net means
    # that the scratch session routed more than it was given
    for name, (first, _, words) in routed_nets.items():
        if name not in touched:
            _, _, routing = parse_net(words, f"{routed.path}:{first + 1}")
            if routing:
                errors.append(f"net {name} is routed in the routed DEF but not listed as touched")
    if errors:
        return None, errors

    # Every other line stays as it was
    replacements = {}
    for name in touched:
        first, last, _ = patched_nets[name]
        routed_first, routed_last, _ = routed_nets[name]
        replacements[first] = (last, routed.lines[routed_first:routed_last + 1])
    output = []
    index = 0
    while index < len(patched.lines):
        if index in replacements:
            last, lines = replacements[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(patched.lines[index])
            index += 1
    return output, []


def main(arguments):
    if len(arguments) != 4:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    patched_path, routed_path, touched_path, out_path = arguments
    try:
        touched = read_touched(touched_path)
        patched = Def(patched_path)
        routed = Def(routed_path)
        output, errors = splice(patched, routed, touched)
    except DefError as error:
        print(f"eco_splice: error: {error}", file=sys.stderr)
        return 1
    if errors:
        for error in errors:
            print(f"eco_splice: error: {error}", file=sys.stderr)
        print(f"eco_splice: {len(errors)} errors, {out_path} not written", file=sys.stderr)
        return 1

    # The spliced file must still hold the patched DEF's nets
    temporary = out_path + ".partial"
    with open(temporary, "wb") as handle:
        handle.write("".join(output).encode("latin-1"))
    try:
        spliced = Def(temporary)
        if set(spliced.entries("NETS")) != set(patched.entries("NETS")):
            raise DefError(f"{out_path}: NETS differ from the patched DEF after splicing")
    except DefError as error:
        os.remove(temporary)
        print(f"eco_splice: error: {error}", file=sys.stderr)
        return 1
    os.replace(temporary, out_path)
    print(f"Nets replaced: {len(touched)}, other lines as in {patched_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
