#!/usr/bin/env python3
"""Gives each synthesized flip-flop the name of its RTL register.

Yosys names a flip-flop after the wire that its output drives. Where an
output port is assigned from a register (assign dph_rx_data = header_words),
the port's name wins and the RTL register's name is lost, so the sign-off
comparison with the RTL cannot pair such registers by name.

Inputs:
  FLAT_JSON  the design as read from the RTL, flattened with '.' as the
             separator and written by Yosys's write_json, before any
             optimisation. Each register is a cell named ...$driver$NAME
             whose output drives the wire NAME.
  NETLIST    the synthesized netlist (Yosys write_verilog).
Output:
  OUT        the same netlist with those flip-flop instances renamed, and
             a list of the renames on standard output.

A flip-flop is renamed when its instance name, without the cell type suffix
that Yosys appends ($_DFF_P_ and the like), is the name of a bit that is an
alias of a register bit with another name. The script fails if a rename
would give a name that is already taken in its module, or if no register
or no flip-flop instance is found at all.
"""
import json
import re
import sys


def bit_names(name, net):
    """The name of each bit of a Yosys JSON net, as write_verilog spells a bit."""
    bits = net["bits"]
    if len(bits) == 1:
        return [(bits[0], name)]
    offset = net.get("offset", 0)
    width = len(bits)
    names = []
    for i, bit in enumerate(bits):
        index = offset + (width - 1 - i if net.get("upto", 0) else i)
        names.append((bit, f"{name}[{index}]"))
    return names


def register_aliases(flat):
    """Alias bit name -> register bit name, over the flattened top module."""
    tops = [m for m in flat["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"register_names: expected one top module, found {len(tops)}")
    top = tops[0]
    by_bit = {}
    for name, net in top["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for bit, bname in bit_names(name, net):
            if isinstance(bit, int):
                by_bit.setdefault(bit, []).append(bname)
    aliases = {}
    registers = 0
    for cname, cell in top["cells"].items():
        if "dff" not in cell["type"] and "dlatch" not in cell["type"]:
            continue
        match = re.fullmatch(r"(?:\$flatten(.*)\.)?\$driver\$(.+)", cname)
        if not match:
            continue
        path = match.group(1) or ""
        path = ".".join(part.lstrip("\\") for part in path.split(".") if part)
        reg = (path + "." if path else "") + match.group(2)
        net = top["netnames"].get(reg)
        if net is None:
            continue
        reg_bits = dict(bit_names(reg, net))
        registers += 1
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int) or bit not in reg_bits:
                continue
            own = reg_bits[bit]
            for alias in by_bit.get(bit, []):
                if alias != own:
                    if alias in aliases and aliases[alias] != own:
                        raise SystemExit(f"register_names: {alias} is an alias of {aliases[alias]} and {own}")
                    aliases[alias] = own
    if not registers:
        raise SystemExit("register_names: no register cell ($driver$NAME) found in the flattened design")
    return aliases


MODULE = re.compile(r"^module (\\\S+|\w+)")
INSTANCE = re.compile(r"^(\s+)(\w+) \\(\S+)(\$_[A-Z0-9_]+_)(\s+\()")


def module_path(module):
    """Kept modules are named NAME$TOP.PATH by the flow; the top has no path."""
    name = module.lstrip("\\")
    if "$" not in name:
        return ""
    full = name.split("$", 1)[1]
    return full.split(".", 1)[1] if "." in full else ""


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: register_names.py FLAT_JSON NETLIST OUT")
    with open(sys.argv[1]) as handle:
        aliases = register_aliases(json.load(handle))
    with open(sys.argv[2]) as handle:
        lines = handle.readlines()
    path = None
    names = set()
    pending = []
    renamed = 0
    flops = 0
    out = []
    for line in lines:
        found = MODULE.match(line)
        if found:
            path = module_path(found.group(1))
            names = set()
            pending = []
        match = INSTANCE.match(line) if path is not None else None
        if match:
            indent, cell, base, suffix, tail = match.groups()
            flops += 1
            full = (path + "." if path else "") + base
            if full in aliases:
                own = aliases[full]
                local = own[len(path) + 1:] if path else own
                if path and not own.startswith(path + "."):
                    raise SystemExit(f"register_names: {full} maps to {own}, outside its module")
                print(f"{full}{suffix} -> {own}{suffix}")
                line = f"{indent}{cell} \\{local}{suffix}{tail}" + line[match.end():]
                renamed += 1
                pending.append(local + suffix)
            else:
                if base + suffix in names:
                    raise SystemExit(f"register_names: two instances named {base}{suffix}")
                names.add(base + suffix)
        if line.startswith("endmodule"):
            for name in pending:
                if name in names:
                    raise SystemExit(f"register_names: renamed {name} is already taken")
                names.add(name)
            path = None
        out.append(line)
    if not flops:
        raise SystemExit("register_names: no flip-flop instance (NAME$_DFF..._) found in the netlist")
    with open(sys.argv[3], "w") as handle:
        handle.writelines(out)
    print(f"register_names: {renamed} flip-flops renamed, {len(aliases)} alias bits known", file=sys.stderr)


if __name__ == "__main__":
    main()
