#!/usr/bin/env python3
# ======================================================================
#  patch.py
#  Functional ECO patch from two synthesized netlists
# ======================================================================

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty: pin directions and clock pins
# ----------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            pin = None
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {'dir': {}, 'clock': set(), 'seq': False, 'buses': set()})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(2).split('[')[0]
                    if match.group(1) == 'bus':
                        cell['buses'].add(pin)
                    continue
                stripped = line.strip()
                if stripped.startswith(('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable')) and '(' in stripped:
                    cell['seq'] = True
                if pin is None:
                    continue
                if stripped.startswith('function') and not stripped.startswith('function_'):
                    cell.setdefault('function', {})[pin] = stripped.split(':', 1)[1].strip(' ;"')
                elif stripped.startswith('direction'):
                    cell['dir'][pin] = stripped.split(':')[1].strip(' ;"')
                elif stripped.startswith('clock') and 'true' in stripped and not stripped.startswith('clock_'):
                    cell['clock'].add(pin)
                elif stripped.startswith('clock_gate_clock_pin') and 'true' in stripped:
                    cell['clock'].add(pin)
    return cells


# ----------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;=:]")


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.ports = {}          # bit name -> direction
        self.port_order = []
        self.ranges = {}         # bus name -> (msb, lsb)
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin bit: net}
        self.driver = {}         # net -> (instance, pin) or ('<port>', name) or ('<const>', value)
        self.loads = defaultdict(list)
        self.parse(path)

    # Tokens of one statement at a time
    def parse(self, path):
        with open(path) as handle:
            text = strip_comments(handle.read())
        tokens = TOKEN.findall(text)
        position = 0
        module_seen = False
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end] != ';':
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword == 'module':
                if module_seen:
                    raise PatchError(f'{path}: more than one module; the patch takes a flat netlist')
                module_seen = True
                continue
            if keyword == 'endmodule':
                continue
            if keyword in ('input', 'output', 'inout', 'wire'):
                self.declare(keyword, statement[1:])
                continue
            if keyword == 'assign':
                raise PatchError(f'{path}: assign statements are not read: {" ".join(statement)}')
            self.instance(statement)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.drive(name, ('<port>', name))

    def declare(self, keyword, words):
        msb = lsb = None
        if words and words[0] == '[':
            msb, lsb = int(words[1]), int(words[3])
            words = words[5:]
        names = [word.lstrip('\\') for word in words if word != ',']
        for name in names:
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if keyword == 'wire':
                continue
            bits = self.bits(name) if msb is not None else [name]
            for bit in bits:
                self.ports[bit] = keyword
                self.port_order.append(bit)

    def bits(self, name):
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]

    def expression(self, words):
        # Net bits of a pin's connection, most significant first
        if not words:
            return []
        if words[0] == '{':
            bits = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word in ('{',):
                    depth += 1
                if word in ('}',):
                    depth -= 1
                if word == ',' and depth == 0:
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(word)
            bits += self.expression(part)
            return bits
        if "'" in words[0]:
            width, value = words[0].split("'")
            digits = bin(int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))
            return [f'<const>{digit}' for digit in digits]
        name = words[0].lstrip('\\')
        if len(words) >= 4 and words[1] == '[' and words[3] == ']':
            return [f'{name}[{words[2]}]']
        if len(words) != 1:
            raise PatchError(f'{self.path}: connection not read: {" ".join(words)}')
        if name in self.ranges:
            return self.bits(name)
        return [name]

    def instance(self, words):
        master = words[0]
        name = words[1].lstrip('\\')
        if words[2] != '(' or words[-1] != ')':
            raise PatchError(f'{self.path}: statement not read: {" ".join(words[:8])} ...')
        if master not in self.liberty:
            raise PatchError(f'{self.path}: {name} is a {master}, which no Liberty file describes')
        cell = self.liberty[master]
        self.cells[name] = master
        pins = {}
        body = words[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ',':
                position += 1
                continue
            if body[position] != '.':
                raise PatchError(f'{self.path}: {name}: connection by order is not read')
            pin = body[position + 1]
            depth = 0
            start = position + 2
            end = start
            while True:
                word = body[end]
                if word == '(':
                    depth += 1
                elif word == ')':
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(body[start + 1:end])
            position = end + 1
            direction = cell['dir'].get(pin)
            if direction is None:
                raise PatchError(f'{self.path}: {name}: {master} has no pin {pin}')
            if len(bits) == 1 and not pin.endswith(']') and pin not in self.bus_pins(master):
                names = [pin]
            else:
                width = len(bits)
                names = [f'{pin}[{width - 1 - offset}]' for offset in range(width)]
            for pin_bit, net in zip(names, bits):
                pins[pin_bit] = net
                if direction == 'output':
                    if net.startswith('<const>'):
                        continue
                    self.drive(net, (name, pin_bit))
                else:
                    self.loads[net].append((name, pin_bit))
        self.pins[name] = pins

    def bus_pins(self, master):
        return self.liberty[master].get('buses', set())

    def drive(self, net, source):
        if net in self.driver:
            raise PatchError(f'{self.path}: net {net} has two drivers, {self.driver[net]} and {source}')
        self.driver[net] = source

    # Kinds of cell
    def is_boundary(self, instance):
        master = self.cells[instance]
        cell = self.liberty[master]
        return cell['seq'] or cell.get('macro', False)

    def is_clock_pin(self, instance, pin):
        return pin.split('[')[0] in self.liberty[self.cells[instance]]['clock']

    def inputs(self, instance):
        cell = self.liberty[self.cells[instance]]
        for pin, net in sorted(self.pins[instance].items()):
            if cell['dir'].get(pin.split('[')[0]) != 'output':
                yield pin, net

    def output_pins(self, instance):
        cell = self.liberty[self.cells[instance]]
        return [pin for pin in self.pins[instance] if cell['dir'].get(pin.split('[')[0]) == 'output']


# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

def function(master):
    """A master's logic function, without its drive and threshold flavour,
    so that a resized or swapped gate compares equal."""
    return re.sub(r'x[p\d]+$', '', re.sub(r'_ASAP7_75t_\w+$', '', master))


def walk(netlist, net, memo, leaf, gate):
    """Value of a net from the values of its cone's inputs, without
    recursion: leaf(net, source) for registers, blocks, ports and
    constants, gate(instance, pin, input values) for logic."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if current.startswith('<const>') or source is None or source[0] == '<port>' \
                or netlist.is_boundary(source[0]):
            memo[current] = leaf(current, source)
            stack.pop()
            continue
        instance, pin = source
        pending = [input_net for _, input_net in netlist.inputs(instance) if input_net not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[current] = gate(instance, pin, {input_pin: memo[input_net]
                                             for input_pin, input_net in netlist.inputs(instance)})
        stack.pop()
    return memo[net]


class Structure:
    """Signature of the gates behind each net, back to registers, blocks
    and ports. Equal signatures are equal logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net, source):
        if source is None:
            return f'<undriven>{net}' if not net.startswith('<const>') else net
        return f'<leaf>{source[0]}/{source[1]}'

    def gate(self, instance, pin, inputs):
        parts = [function(self.netlist.cells[instance]), pin] + [f'{name}={inputs[name]}' for name in sorted(inputs)]
        return hashlib.sha1('|'.join(parts).encode()).hexdigest()

    def signature(self, net):
        return walk(self.netlist, net, self.memo, self.leaf, self.gate)


class Simulation:
    """Values of each net under the same random patterns at the registers,
    blocks and ports of both netlists. Different values are different
    logic; equal values are taken as equal logic, which the equivalence
    check of the patched netlist then proves."""

    WIDTH = 8192
    MASK = (1 << WIDTH) - 1
    compiled = {}

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    @classmethod
    def pattern(cls, key):
        value = 0
        for block in range(cls.WIDTH // 256):
            value = (value << 256) | int(hashlib.sha256(f'{block}:{key}'.encode()).hexdigest(), 16)
        return value

    def leaf(self, net, source):
        if net == '<const>0':
            return 0
        if net == '<const>1':
            return self.MASK
        if source is None:
            raise PatchError(f'{self.netlist.path}: net {net} has no driver')
        return self.pattern(f'{source[0]}/{source[1]}')

    def gate(self, instance, pin, inputs):
        master = self.netlist.cells[instance]
        key = (master, pin)
        if key not in self.compiled:
            text = self.netlist.liberty[master].get('function', {}).get(pin)
            if text is None:
                raise PatchError(f'{master} has no function for {pin}')
            expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
            names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)))
            self.compiled[key] = (names, eval(f'lambda {", ".join(names) or "_=0"}: ({expression}) & M',
                                              {'M': self.MASK}))
        names, evaluate = self.compiled[key]
        return evaluate(*[inputs[name] for name in names])

    def value(self, net):
        return walk(self.netlist, net, self.memo, self.leaf, self.gate)


class Support:
    """Mask of the registers, blocks and ports that a net depends on, each
    setting a few bits of 256, so that two nets of the same support have
    the same mask."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net, source):
        if net.startswith('<const>') or source is None:
            return 0
        digest = hashlib.sha256(f'{source[0]}/{source[1]}'.encode()).digest()
        return (1 << digest[0]) | (1 << digest[1]) | (1 << digest[2])

    def gate(self, instance, pin, inputs):
        mask = 0
        for value in inputs.values():
            mask |= value
        return mask

    def mask(self, net):
        return walk(self.netlist, net, self.memo, self.leaf, self.gate)


def balanced(value):
    ones = bin(value).count('1')
    return min(ones, Simulation.WIDTH - ones) >= 4


def endpoints(netlist):
    """Every input pin of a register or block, and every output port."""
    for instance in netlist.cells:
        if netlist.is_boundary(instance):
            for pin, net in netlist.inputs(instance):
                yield (instance, pin), net
    for port, direction in netlist.ports.items():
        if direction == 'output':
            yield ('<port>', port), port


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def tcl_word(text):
    return '{' + text + '}'


def build_patch(old, new, prefix, start_nets):
    old_values = Simulation(old)
    new_values = Simulation(new)
    old_structure = Structure(old)
    new_structure = Structure(new)

    new_registers = sorted(name for name in new.cells if new.is_boundary(name) and name not in old.cells)
    removed = sorted(name for name in old.cells if old.is_boundary(name) and name not in new.cells)
    if removed:
        raise PatchError(f'registers or blocks of the start are gone from the new netlist: {", ".join(removed[:5])}')
    for name in new_registers:
        if new.liberty[new.cells[name]].get('macro', False):
            raise PatchError(f'{name}: a new block cannot be patched in')
    for name in new.ports:
        if name not in old.ports:
            raise PatchError(f'port {name} is new; the frozen ports cannot change')

    # Endpoints whose logic differs, and the new registers' inputs
    changed = []
    clock_pins = []
    for (instance, pin), net in endpoints(new):
        if instance in new_registers:
            if new.is_clock_pin(instance, pin):
                clock_pins.append((instance, pin, net))
                continue
            if net.startswith('<const>') or net not in new.driver:
                raise PatchError(f'new register {instance}: its input {pin} ({net}) has no cone in {new.path}')
            changed.append((instance, pin, net))
            continue
        if instance == '<port>':
            old_net = pin
        else:
            old_net = old.pins[instance].get(pin)
            if old_net is None:
                raise PatchError(f'{instance}/{pin} is not connected in {old.path}')
        if new_values.value(net) != old_values.value(old_net):
            if instance == '<port>':
                raise PatchError(f'output port {pin} changed; the patch rewires registers and blocks only')
            if new.is_clock_pin(instance, pin):
                raise PatchError(f'the clock of {instance} changed; the patch keeps the clock tree')
            changed.append((instance, pin, net))

    # Nets of the start by the signature of their gates; a net of a new
    # cone with the same gates behind it is taken from the start
    # Failing that, a net with the same support and the same values under
    # the random patterns is taken, where the values are not constant. A
    # function true in few patterns could hide a difference, which the
    # sign-off's equivalence check of the patched netlist would find.
    old_support = Support(old)
    new_support = Support(new)
    reusable = {}
    equal_function = {}
    for net in sorted(old.driver):
        if net in start_nets and old.driver[net][0] != '<port>' and not old.is_boundary(old.driver[net][0]):
            reusable.setdefault(old_structure.signature(net), net)
            value = old_values.value(net)
            if balanced(value):
                equal_function.setdefault((value, old_support.mask(net)), net)

    # Fan-in cones to copy, back to registers, blocks and ports
    copied = {}
    leaves = {}
    by_function = set()
    queue = [net for _, _, net in changed]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith('<const>'):
            raise PatchError(f'a constant in a cone ({net}) is not patched; synthesis ties constants with cells')
        source = new.driver.get(net)
        if source is None:
            raise PatchError(f'net {net} of a new cone has no driver in {new.path}')
        instance, pin = source
        if instance == '<port>':
            leaves[net] = ('port', pin)
            continue
        if new.is_boundary(instance):
            if instance in new_registers:
                leaves[net] = ('new', instance, pin)
            else:
                leaves[net] = ('start', instance, pin)
            continue
        same = reusable.get(new_structure.signature(net))
        if same is not None:
            leaves[net] = ('startnet', same)
            continue
        same = equal_function.get((new_values.value(net), new_support.mask(net)))
        if same is not None:
            leaves[net] = ('startnet', same)
            by_function.add(net)
            continue
        copied[instance] = new.cells[instance]
        for _, input_net in new.inputs(instance):
            queue.append(input_net)

    # Names in the start: copied gates and their nets take the prefix,
    # registers keep the synthesized names
    def cell_name(instance):
        return instance if instance in new_registers else prefix + instance

    def net_ref(net):
        leaf = leaves.get(net)
        if leaf is None or leaf[0] == 'new':
            return ['net', prefix + net]
        if leaf[0] == 'port':
            return ['port', leaf[1]]
        if leaf[0] == 'startnet':
            return ['startnet', leaf[1]]
        return ['start', leaf[1], leaf[2]]

    cells = [(cell_name(name), new.cells[name]) for name in new_registers]
    cells += [(cell_name(name), master) for name, master in sorted(copied.items())]
    connections = []
    nets = set()
    for name in new_registers + sorted(copied):
        for pin, net in sorted(new.pins[name].items()):
            if name in new_registers and new.is_clock_pin(name, pin):
                continue
            reference = net_ref(net)
            if reference[0] == 'net':
                nets.add(reference[1])
            connections.append((cell_name(name), pin, reference))
    rewired = []
    for instance, pin, net in changed:
        if instance in new_registers:
            continue
        reference = net_ref(net)
        if reference[0] == 'net':
            nets.add(reference[1])
        rewired.append((instance, pin, reference))

    # Clock of each new register: the start's registers on the same clock
    # net of the old netlist, from which the layout takes the nearest leaf
    clocks = []
    for instance, pin, net in clock_pins:
        same_clock = sorted(name for name, pins in old.pins.items()
                            if old.is_boundary(name) and not old.liberty[old.cells[name]].get('macro', False)
                            and any(old.is_clock_pin(name, p) and n == net for p, n in pins.items()))
        if not same_clock:
            raise PatchError(f'new register {instance}: no register of the start is clocked by {net}')
        clocks.append((instance, pin, net, same_clock))

    return {
        'new_registers': new_registers,
        'changed': [(i, p) for i, p, _ in changed if i not in new_registers],
        'cells': cells,
        'nets': sorted(nets),
        'connections': connections,
        'rewired': rewired,
        'clocks': clocks,
        'leaves': leaves,
        'copied': copied,
        'by_function': by_function,
    }


def write_tcl(patch, path, source):
    with open(path, 'w') as out:
        out.write(f'# Functional ECO patch, written by eco/patch.py from {source}\n\n')
        out.write('set eco_new_registers {\n')
        for name in patch['new_registers']:
            out.write(f'    {tcl_word(name)}\n')
        out.write('}\n\nset eco_cells {\n')
        for name, master in patch['cells']:
            out.write(f'    {{{tcl_word(name)} {master}}}\n')
        out.write('}\n\nset eco_nets {\n')
        for name in patch['nets']:
            out.write(f'    {tcl_word(name)}\n')
        out.write('}\n\nset eco_connections {\n')
        for name, pin, reference in patch['connections']:
            out.write(f'    {{{tcl_word(name)} {tcl_word(pin)} {{{" ".join(tcl_word(r) for r in reference)}}}}}\n')
        out.write('}\n\nset eco_rewired {\n')
        for name, pin, reference in patch['rewired']:
            out.write(f'    {{{tcl_word(name)} {tcl_word(pin)} {{{" ".join(tcl_word(r) for r in reference)}}}}}\n')
        out.write('}\n\nset eco_clocks {\n')
        for name, pin, net, same_clock in patch['clocks']:
            out.write(f'    {{{tcl_word(name)} {tcl_word(pin)} {tcl_word(net)} {{{" ".join(tcl_word(r) for r in same_clock)}}}}}\n')
        out.write('}\n')


def write_report(patch, path, old_path, new_path):
    by_master = defaultdict(int)
    for _, master in patch['cells']:
        by_master[master] += 1
    with open(path, 'w') as out:
        out.write(f'ECO patch of {new_path} against {old_path}\n\n')
        out.write(f'{"new registers":<28} {len(patch["new_registers"])}\n')
        out.write(f'{"changed endpoints":<28} {len(patch["changed"])}\n')
        out.write(f'{"cells to add":<28} {len(patch["cells"])}\n')
        out.write(f'{"new nets":<28} {len(patch["nets"])}\n')
        out.write(f'{"leaves in the start":<28} {sum(1 for leaf in patch["leaves"].values() if leaf[0] != "new")}\n')
        out.write(f'{"nets taken from the start":<28} {sum(1 for leaf in patch["leaves"].values() if leaf[0] == "startnet")}\n')
        out.write(f'{"  of them by function":<28} {len(patch["by_function"])}\n\n')
        out.write('New registers\n')
        for name in patch['new_registers']:
            out.write(f'  {name}\n')
        out.write('\nChanged endpoints\n')
        for instance, pin in patch['changed']:
            out.write(f'  {instance}/{pin}\n')
        out.write('\nCells to add by master\n')
        for master, count in sorted(by_master.items()):
            out.write(f'  {master:<32} {count}\n')


def main():
    parser = argparse.ArgumentParser(description='Functional ECO patch from two synthesized netlists')
    parser.add_argument('--old', required=True, help="the start's synthesized netlist")
    parser.add_argument('--new', required=True, help="the new RTL's synthesized netlist")
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro-liberty', nargs='*', default=[])
    parser.add_argument('--start-netlist', help="the start's routed netlist, whose nets the patch may reuse")
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        for cell in read_liberty(args.macro_liberty).items():
            cell[1]['macro'] = True
            liberty[cell[0]] = cell[1]
        old = Netlist(args.old, liberty)
        new = Netlist(args.new, liberty)
        start_nets = set()
        if args.start_netlist:
            with open(args.start_netlist) as handle:
                start_nets = {name.lstrip('\\') for name in
                              re.findall(r'\.\w+\(\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\)', handle.read())}
        patch = build_patch(old, new, args.prefix, start_nets)
    except PatchError as error:
        print(f'patch: FAIL  {error}')
        return 1
    if not patch['new_registers'] and not patch['changed']:
        print('patch: FAIL  the two netlists have the same logic; there is nothing to patch')
        return 1
    write_tcl(patch, args.tcl, f'{args.new} against {args.old}')
    write_report(patch, args.report, args.old, args.new)
    print(f'patch: {len(patch["new_registers"])} new registers, {len(patch["changed"])} changed endpoints, '
          f'{len(patch["cells"])} cells to add')
    return 0


if __name__ == '__main__':
    sys.exit(main())
