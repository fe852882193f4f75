#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict
from types import SimpleNamespace

PREFIX = 'eco1_'                  # added instances and nets
BLOCK = 512                       # patterns per bias block
BIASES = ('1/2', '1/2', '1/4', '3/4', '1/8', '7/8', '1/32', '31/32')  # share of ones per block
DEGENERATE = 32                   # fewer ones or zeros than this and a signature is too weak to reuse on
BDD_LIMIT = 5000                  # nodes, proof from the leaves while matching
LOCAL_LIMIT = 5000                # nodes, proof over shared cuts
CHECK_LIMIT = 500000              # nodes, exact self-check of the touched endpoints
MAX_ROUNDS = 8
CORNER_COPIES = 64                # patterns made from each counterexample
SCAN_PINS = ('SE', 'SI')
RECTIFY_POOL = 30                 # literals tried in a product
RECTIFY_TRIES = 12

PATCH_FORMAT = '''patch file, one command a line, names as the database holds them:
  add_inst NAME MASTER
  add_net NAME
  disconnect INST PIN
  connect INST PIN NET
  remove_inst NAME
  clock INST PIN NET     request: NET is the new netlist's net on that clock pin
  scan INST PIN NET      request: NET is the new netlist's scan enable, or - for a chain input'''


class Budget(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = 'comb'
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = set()
        self.tests = set()
        self.enables = set()
        self.buses = {}
        self.sim = {}
        self.bdd = {}
        self.tables = {}
        self.symmetry = {}
        self.is_buffer = False
        self.is_inverter = False


LIB_TOKEN = re.compile(
    r'\b(cell|pin|bus|ff|latch|statetable|type)\s*\(([^)]*)\)\s*\{'
    r'|\b(direction|function|clock|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin'
    r'|clock_gating_integrated_cell|bus_type|bit_from|bit_to)\s*:\s*("[^"]*"|[^;\n]*)\s*;'
    r'|(\{)|(\})')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        types = {}
        stack = []
        cell = None
        pin = None
        for m in LIB_TOKEN.finditer(text):
            group, name, attr, value, opening, closing = m.groups()
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                if group == 'cell':
                    cell = Cell(name)
                    cells[name] = cell
                    pin = None
                elif group in ('pin', 'bus') and cell and pin is None:
                    pin = {'name': name, 'bus': group == 'bus'}
                elif group in ('ff', 'latch', 'statetable') and cell and cell.kind == 'comb':
                    cell.kind = 'seq'
                elif group == 'type':
                    types[name] = {}
            elif opening:
                stack.append(('', ''))
            elif closing:
                if not stack:
                    continue
                group, name = stack.pop()
                if group == 'cell':
                    finish_cell(cell)
                    cell = None
                elif group in ('pin', 'bus') and pin is not None and pin['name'] == name:
                    add_pin(cell, pin, types)
                    pin = None
            elif attr:
                value = value.strip().strip('"').strip()
                if stack and stack[-1][0] == 'type':
                    types[stack[-1][1]][attr] = value
                elif pin is not None:
                    pin[attr] = value
                elif cell is not None and attr == 'clock_gating_integrated_cell':
                    cell.kind = 'icg'
    return cells


def add_pin(cell, pin, types):
    direction = pin.get('direction')
    if direction not in ('input', 'output'):
        return
    bits = [pin['name']]
    if pin['bus']:
        kind = types.get(pin.get('bus_type', ''), {})
        first, last = int(kind.get('bit_from', 0)), int(kind.get('bit_to', 0))
        step = -1 if first > last else 1
        bits = ['%s[%d]' % (pin['name'], i) for i in range(first, last + step, step)]
        cell.buses[pin['name']] = bits
    for bit in bits:
        if direction == 'input':
            cell.inputs.append(bit)
        else:
            cell.outputs.append(bit)
            if 'function' in pin and not pin['bus']:
                cell.functions[bit] = pin['function']
    if pin.get('clock') == 'true' or pin.get('clock_gate_clock_pin') == 'true':
        cell.clocks.update(bits)
    if pin.get('clock_gate_test_pin') == 'true':
        cell.tests.update(bits)
    if pin.get('clock_gate_enable_pin') == 'true':
        cell.enables.update(bits)


def finish_cell(cell):
    if cell.kind == 'comb' and any(p not in cell.functions for p in cell.outputs):
        cell.kind = 'macro'
    if cell.kind == 'seq':
        # The kit's scan flops carry no test_cell group, so their scan pins are known by name.
        cell.tests.update(p for p in cell.inputs if p in SCAN_PINS)
    if cell.kind != 'comb' or not cell.outputs:
        return
    width = len(cell.inputs)
    full = (1 << (1 << width)) - 1
    columns = []
    for i in range(width):
        block = 1 << i
        column = 0
        for j in range(1 << width):
            if j & block:
                column |= 1 << j
        columns.append(column)
    trees = {out: parse_function(cell.functions[out]) for out in cell.outputs}
    if any(name not in cell.inputs for tree in trees.values() for name in variables(tree)):
        # An output that reads internal state is left free, like a macro output.
        cell.kind = 'macro'
        return
    for out in cell.outputs:
        tree = trees[out]
        cell.sim[out] = compile_tree(tree, cell.inputs, 'int')
        cell.bdd[out] = compile_tree(tree, cell.inputs, 'bdd')
        table = cell.sim[out](*columns, full)
        cell.tables[out] = table
        cell.symmetry[out] = symmetric_groups(table, width)
    if width == 1 and len(cell.outputs) == 1:
        table = cell.tables[cell.outputs[0]]
        cell.is_buffer = table == 0b10
        cell.is_inverter = table == 0b01


def symmetric_groups(table, width):
    def swapped(i, j):
        out = 0
        for k in range(1 << width):
            bi, bj = (k >> i) & 1, (k >> j) & 1
            src = k
            if bi != bj:
                src = k ^ (1 << i) ^ (1 << j)
            if (table >> src) & 1:
                out |= 1 << k
        return out
    parent = list(range(width))
    for i in range(width):
        for j in range(i + 1, width):
            if parent[j] == j and swapped(i, j) == table:
                parent[j] = parent[i]
    groups = defaultdict(list)
    for i in range(width):
        groups[parent[i]].append(i)
    return [g for g in groups.values() if len(g) > 1]


# BOOLEAN FUNCTIONS

FUNC_TOKEN = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!\'*&+|^()])')


def parse_function(text):
    tokens = FUNC_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expr_or():
        terms = [expr_and()]
        while peek() in ('+', '|'):
            take()
            terms.append(expr_and())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def expr_and():
        terms = [expr_xor()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(expr_xor())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def expr_xor():
        terms = [expr_unary()]
        while peek() == '^':
            take()
            terms.append(expr_unary())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def expr_unary():
        if peek() == '!':
            take()
            return ('not', expr_unary())
        node = primary()
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def primary():
        token = take()
        if token == '(':
            node = expr_or()
            if take() != ')':
                raise ValueError('unbalanced function: %s' % text)
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('var', token)

    tree = expr_or()
    if position[0] != len(tokens):
        raise ValueError('cannot parse function: %s' % text)
    return tree


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    if tree[0] == 'not':
        return variables(tree[1])
    return set().union(*(variables(t) for t in tree[1]))


def compile_tree(tree, inputs, mode):
    index = {name: i for i, name in enumerate(inputs)}

    def emit(node):
        kind = node[0]
        if kind == 'var':
            return 'p%d' % index[node[1]]
        if kind == 'const':
            if mode == 'int':
                return 'M' if node[1] else '0'
            return '1' if node[1] else '0'
        if kind == 'not':
            inner = emit(node[1])
            return '(M^%s)' % inner if mode == 'int' else 'm.NOT(%s)' % inner
        parts = [emit(n) for n in node[1]]
        if mode == 'int':
            op = {'and': '&', 'or': '|', 'xor': '^'}[kind]
            return '(' + op.join(parts) + ')'
        call = {'and': 'm.AND', 'or': 'm.OR', 'xor': 'm.XOR'}[kind]
        result = parts[0]
        for part in parts[1:]:
            result = '%s(%s,%s)' % (call, result, part)
        return result

    args = ','.join('p%d' % i for i in range(len(inputs)))
    last = 'M' if mode == 'int' else 'm'
    head = 'lambda %s%s%s: ' % (args, ',' if args else '', last)
    return eval(head + emit(tree))


# NETLIST

VLOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Inst:
    __slots__ = ('name', 'master', 'conns', 'cell')

    def __init__(self, name, master, conns):
        self.name = name
        self.master = master
        self.conns = conns
        self.cell = None


class Netlist:
    def __init__(self, label):
        self.label = label
        self.names = ["1'b0", "1'b1"]
        self.ids = {"1'b0": 0, "1'b1": 1}
        self.inputs = []
        self.outputs = []
        self.insts = []
        self.by_name = {}
        self.buses = {}

    def net(self, name):
        n = self.ids.get(name)
        if n is None:
            n = len(self.names)
            self.names.append(name)
            self.ids[name] = n
        return n

    def add(self, inst):
        if inst.name in self.by_name:
            raise SystemExit('%s: instance %s declared twice' % (self.label, inst.name))
        self.by_name[inst.name] = len(self.insts)
        self.insts.append(inst)


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'(?m)(^|\s)//.*$', ' ', text)
    for m in VLOG_TOKEN.finditer(text):
        escaped, word, based, number, other = m.groups()
        if escaped is not None:
            yield ('id', escaped)
        elif word is not None:
            yield ('id', word)
        elif based is not None:
            yield ('const', based)
        elif number is not None:
            yield ('num', number)
        else:
            yield ('op', other)


def constant_bits(text):
    width, rest = text.split("'", 1)
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[rest[0].lower()]
    digits = rest[1:].replace('_', '')
    if re.search(r'[xXzZ]', digits):
        raise SystemExit('unknown constant %s in netlist' % text)
    value = int(digits, base)
    return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(int(width)))]


def read_verilog(path, label):
    with open(path) as handle:
        tokens = list(tokenize(handle.read()))
    netlist = Netlist(label)
    aliases = []
    position = 0

    def expect(value):
        nonlocal position
        kind, text = tokens[position]
        if text != value:
            raise SystemExit('%s: expected %r, found %r near token %d' % (path, value, text, position))
        position += 1

    def read_range():
        nonlocal position
        if tokens[position][1] != '[':
            return None
        msb = int(tokens[position + 1][1])
        lsb = int(tokens[position + 3][1])
        position += 5
        return msb, lsb

    def bits_of(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, i) for i in range(msb, lsb + step, step)]

    def read_expr():
        nonlocal position
        kind, text = tokens[position]
        if text == '{':
            position += 1
            bits = []
            while tokens[position][1] != '}':
                bits.extend(read_expr())
                if tokens[position][1] == ',':
                    position += 1
            position += 1
            return bits
        if kind == 'const':
            position += 1
            return constant_bits(text)
        if kind != 'id':
            raise SystemExit('%s: unexpected %r in a connection' % (path, text))
        position += 1
        if tokens[position][1] == '[':
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ':':
                last = int(tokens[position + 3][1])
                position += 5
                return bits_of(text, (first, last))
            position += 3
            return ['%s[%d]' % (text, first)]
        if text in netlist.buses:
            return bits_of(text, netlist.buses[text])
        return [text]

    expect('module')
    position += 1
    while tokens[position][1] != ';':
        position += 1
    position += 1
    while position < len(tokens):
        kind, text = tokens[position]
        if text == 'endmodule':
            break
        if text in ('input', 'output', 'inout', 'wire'):
            position += 1
            span = read_range()
            while True:
                name = tokens[position][1]
                position += 1
                if span is not None:
                    netlist.buses[name] = span
                for bit in bits_of(name, span):
                    netlist.net(bit)
                    if text == 'input':
                        netlist.inputs.append(bit)
                    elif text in ('output', 'inout'):
                        netlist.outputs.append(bit)
                if tokens[position][1] == ',':
                    position += 1
                    continue
                break
            expect(';')
            continue
        if text == 'assign':
            position += 1
            left = read_expr()
            expect('=')
            right = read_expr()
            expect(';')
            if len(left) != len(right):
                raise SystemExit('%s: assign with unequal widths' % path)
            aliases.extend(zip(left, right))
            continue
        master = text
        name = tokens[position + 1][1]
        position += 2
        expect('(')
        conns = []
        while tokens[position][1] != ')':
            expect('.')
            pin = tokens[position][1]
            position += 1
            expect('(')
            bits = [] if tokens[position][1] == ')' else read_expr()
            expect(')')
            conns.append((pin, bits))
            if tokens[position][1] == ',':
                position += 1
        expect(')')
        expect(';')
        netlist.add(Inst(name, master, conns))
    netlist.aliases = aliases
    return netlist


def bind(netlist, cells):
    netlist.alias = {}
    if netlist.aliases:
        resolve_aliases(netlist)
    for inst in netlist.insts:
        cell = cells.get(inst.master)
        raw = inst.conns
        conns = {}
        for pin, bits in raw:
            if not bits:
                continue
            names = [pin]
            if cell is not None and pin in cell.buses:
                names = cell.buses[pin]
            if len(names) != len(bits):
                raise SystemExit('%s: %s pin %s has %d bits, expected %d' % (
                    netlist.label, inst.name, pin, len(bits), len(names)))
            for name, bit in zip(names, bits):
                conns[name] = netlist.net(netlist.alias.get(bit, bit))
        inst.conns = conns
        if cell is None:
            if conns:
                raise SystemExit('%s: no liberty cell %s for instance %s' % (
                    netlist.label, inst.master, inst.name))
            continue
        inst.cell = cell


def resolve_aliases(netlist):
    # Nets joined by assign statements take the port's name so that connections use the database net.
    parent = {}

    def find(x):
        while parent.get(x, x) != x:
            x = parent[x]
        return x
    ports = set(netlist.inputs) | set(netlist.outputs)
    for left, right in netlist.aliases:
        a, b = find(left), find(right)
        if a == b:
            continue
        if b in ports or b.startswith("1'b"):
            a, b = b, a
        parent[b] = a
    netlist.alias = {x: find(x) for x in parent}
    for a, b in list(netlist.alias.items()):
        if a in netlist.outputs and b != a and b in netlist.ids:
            raise SystemExit('%s: output %s is assigned from %s, which the patch cannot address' % (
                netlist.label, a, b))


# STRUCTURE

class Design:
    def __init__(self, netlist, clones):
        self.netlist = netlist
        n = len(netlist.names)
        self.driver = [None] * n
        self.loads = [[] for _ in range(n)]
        self.leaf = {0: ('const', 0), 1: ('const', 1)}
        self.port_out = set()
        self.plan = []
        self.level = [0] * n
        self.endpoints = {}
        self.undriven = []
        self.unconnected = 0
        for bit in netlist.inputs:
            self.leaf[netlist.ids[bit]] = ('port', bit)
        for bit in netlist.outputs:
            self.port_out.add(netlist.ids[bit])
        for index, inst in enumerate(netlist.insts):
            cell = inst.cell
            if cell is None:
                continue
            for pin, net in inst.conns.items():
                if pin in cell.outputs:
                    if self.driver[net] is not None or net in self.leaf:
                        raise SystemExit('%s: net %s has more than one driver' % (
                            netlist.label, netlist.names[net]))
                    self.driver[net] = (index, pin)
                    if cell.kind != 'comb':
                        base = clones.get(inst.name, inst.name)
                        tag = {'seq': 'reg', 'icg': 'gclk', 'macro': 'macro'}[cell.kind]
                        self.leaf[net] = (tag, base, pin)
                else:
                    self.loads[net].append((index, pin))
            if cell.kind == 'comb':
                continue
            for pin in cell.inputs:
                if pin in cell.clocks or pin in cell.tests:
                    continue
                if cell.kind == 'icg' and pin not in cell.enables:
                    continue
                if inst.name in clones:
                    continue
                self.endpoints[('pin', inst.name, pin)] = inst.conns.get(pin)
        for bit in netlist.outputs:
            self.endpoints[('port', bit)] = netlist.ids[bit]
        for net in range(2, n):
            if self.driver[net] is None and net not in self.leaf and self.loads[net]:
                self.undriven.append(netlist.names[net])
                self.leaf[net] = ('undriven', netlist.label, netlist.names[net])
        self.order()

    def order(self):
        netlist = self.netlist
        waiting = {}
        users = defaultdict(list)
        ready = []
        for index, inst in enumerate(netlist.insts):
            cell = inst.cell
            if cell is None or cell.kind != 'comb':
                continue
            count = 0
            for pin in cell.inputs:
                net = inst.conns.get(pin)
                if net is None:
                    self.unconnected += 1
                    continue
                if self.driver[net] is not None and net not in self.leaf:
                    users[net].append(index)
                    count += 1
            waiting[index] = count
            if count == 0:
                ready.append(index)
        done = 0
        while ready:
            index = ready.pop()
            done += 1
            inst = netlist.insts[index]
            cell = inst.cell
            ins = tuple(inst.conns.get(pin, 0) for pin in cell.inputs)
            outs = [(cell.sim[pin], inst.conns[pin]) for pin in cell.outputs if pin in inst.conns]
            self.plan.append((ins, outs, index))
            depth = 1 + max((self.level[i] for i in ins), default=0)
            for function, net in outs:
                self.level[net] = depth
                for user in users[net]:
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(waiting):
            stuck = sorted(netlist.insts[i].name for i, c in waiting.items() if c > 0)[:10]
            raise SystemExit('%s: combinational loop through %s' % (netlist.label, ', '.join(stuck)))
        self.plan.sort(key=lambda step: (self.level[step[1][0][1]] if step[1] else 0, step[2]))

    def cone(self, net):
        seen = set()
        cells = set()
        stack = [net]
        while stack:
            x = stack.pop()
            if x in seen:
                continue
            seen.add(x)
            if x in self.leaf or self.driver[x] is None:
                continue
            index = self.driver[x][0]
            cells.add(index)
            inst = self.netlist.insts[index]
            for pin in inst.cell.inputs:
                net_in = inst.conns.get(pin)
                if net_in is not None:
                    stack.append(net_in)
        return cells


# SIMULATION

def leaf_value(var, seed, total, corners):
    if var[0] == 'const':
        return (1 << total) - 1 if var[1] else 0
    rng = random.Random('%d/%s' % (seed, '/'.join(str(k) for k in var)))
    value = 0
    offset = 0
    for bias in BIASES:
        value |= biased_word(rng, bias) << offset
        offset += BLOCK
    for pattern in corners:
        bit = pattern.get(var)
        if bit is None:
            word = rng.getrandbits(CORNER_COPIES)
        else:
            word = (1 << CORNER_COPIES) - 1 if bit else 0
        value |= word << offset
        offset += CORNER_COPIES
    return value


def biased_word(rng, bias):
    ones, scale = (int(x) for x in bias.split('/'))
    depth = scale.bit_length() - 1
    if ones == 1:
        word = (1 << BLOCK) - 1
        for _ in range(depth):
            word &= rng.getrandbits(BLOCK)
        return word
    word = 0
    for _ in range(depth):
        word |= rng.getrandbits(BLOCK)
    return word


def simulate(design, seed, corners):
    total = BLOCK * len(BIASES) + CORNER_COPIES * len(corners)
    full = (1 << total) - 1
    values = [0] * len(design.netlist.names)
    values[1] = full
    cache = {}
    for net, key in design.leaf.items():
        # Register outputs share one state value per register, with Q the complement of QN.
        if key[0] == 'reg':
            state = cache.get(key[1])
            if state is None:
                state = cache[key[1]] = leaf_value(('reg', key[1]), seed, total, corners)
            values[net] = state if key[2] != 'Q' else full ^ state
        else:
            values[net] = leaf_value(key, seed, total, corners)
    for ins, outs, index in design.plan:
        args = [values[i] for i in ins]
        for function, net in outs:
            values[net] = function(*args, full)
    return values, total


# STRUCTURAL HASHING

class Strash:
    def __init__(self):
        self.table = {}
        self.keys = []
        self.negation = {}
        self.functions = {}
        zero = self.intern(('const', 0))
        one = self.intern(('const', 1))
        self.negation[zero], self.negation[one] = one, zero

    def intern(self, key):
        n = self.table.get(key)
        if n is None:
            n = self.table[key] = len(self.keys)
            self.keys.append(key)
        return n

    def negate(self, n):
        found = self.negation.get(n)
        if found is None:
            found = self.intern(('not', n))
            self.negation[found] = n
            self.negation[n] = found
        return found

    def label(self, design):
        netlist = design.netlist
        ids = [None] * len(netlist.names)
        for net, key in design.leaf.items():
            if key[0] == 'reg':
                ids[net] = self.intern(('reg', key[1]))
                if key[2] == 'Q':
                    ids[net] = self.negate(ids[net])
            else:
                ids[net] = self.intern(key)
        for ins, outs, index in design.plan:
            inst = netlist.insts[index]
            cell = inst.cell
            args = [ids[i] for i in ins]
            width = len(cell.inputs)
            for pin in cell.outputs:
                net = inst.conns.get(pin)
                if net is None:
                    continue
                table = cell.tables[pin]
                if width == 0:
                    ids[net] = self.intern(('const', 1 if table else 0))
                elif cell.is_buffer:
                    ids[net] = args[0]
                elif cell.is_inverter:
                    ids[net] = self.negate(args[0])
                else:
                    ordered = list(args)
                    for group in cell.symmetry[pin]:
                        for i, v in zip(group, sorted(ordered[i] for i in group)):
                            ordered[i] = v
                    self.functions.setdefault((width, table), cell.bdd[pin])
                    ids[net] = self.intern(('fn', width, table, tuple(ordered)))
        return ids


# DECISION DIAGRAMS

class Bdd:
    def __init__(self, limit):
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.memo = {}
        self.limit = limit

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        n = self.unique.get(key)
        if n is None:
            n = len(self.level)
            if n > self.limit:
                raise Budget()
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = n
        return n

    def split(self, a, top):
        if self.level[a] == top:
            return self.low[a], self.high[a]
        return a, a

    def AND(self, a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1 or a == b:
            return b
        if b == 1:
            return a
        if a > b:
            a, b = b, a
        key = (0, a, b)
        r = self.memo.get(key)
        if r is None:
            top = min(self.level[a], self.level[b])
            a0, a1 = self.split(a, top)
            b0, b1 = self.split(b, top)
            r = self.memo[key] = self.node(top, self.AND(a0, b0), self.AND(a1, b1))
        return r

    def OR(self, a, b):
        if a == 1 or b == 1:
            return 1
        if a == 0 or a == b:
            return b
        if b == 0:
            return a
        if a > b:
            a, b = b, a
        key = (1, a, b)
        r = self.memo.get(key)
        if r is None:
            top = min(self.level[a], self.level[b])
            a0, a1 = self.split(a, top)
            b0, b1 = self.split(b, top)
            r = self.memo[key] = self.node(top, self.OR(a0, b0), self.OR(a1, b1))
        return r

    def XOR(self, a, b):
        if a == b:
            return 0
        if a == 0:
            return b
        if b == 0:
            return a
        if a > b:
            a, b = b, a
        key = (2, a, b)
        r = self.memo.get(key)
        if r is None:
            top = min(self.level[a], self.level[b])
            a0, a1 = self.split(a, top)
            b0, b1 = self.split(b, top)
            r = self.memo[key] = self.node(top, self.XOR(a0, b0), self.XOR(a1, b1))
        return r

    def NOT(self, a):
        return self.XOR(a, 1)

    def witness(self, n, names):
        values = {}
        while n > 1:
            if self.low[n] != 0:
                values[names[self.level[n]]] = 0
                n = self.low[n]
            else:
                values[names[self.level[n]]] = 1
                n = self.high[n]
        return values


class Classes:
    # Nodes are merged in creation order, which is topological. A candidate of equal signature is compared
    # first over cuts at nodes that both netlists already share, which keeps the diagrams small, and only
    # then from the leaves. Verdicts are kept across rounds because they do not depend on the patterns.
    def __init__(self, strash, sides, verdicts):
        self.strash = strash
        self.sides = sides
        self.verdicts = verdicts
        self.counterexamples = []
        self.stats = Counter()

    def run(self, signature, full):
        strash = self.strash
        self.classes = []
        self.bridged = defaultdict(int)
        first = {}
        for node, key in enumerate(strash.keys):
            sig = signature[node]
            kind = key[0]
            if kind == 'not':
                anchor, polarity = self.classes[key[1]]
                self.join(node, anchor, polarity ^ 1)
                continue
            if kind == 'const' and key[1] == 1:
                self.join(node, self.classes[strash.table[('const', 0)]][0], 1)
                continue
            if kind != 'fn':
                self.join(node, node, 0)
                first.setdefault(sig, node)
                continue
            target, polarity = first.get(sig), 0
            if target is None:
                target, polarity = first.get(sig ^ full), 1
            if target is None:
                self.join(node, node, 0)
                first[sig] = node
                continue
            verdict = self.verdicts.get((node, target, polarity))
            if verdict is None:
                verdict = self.prove(node, target, polarity)
                if isinstance(verdict, str):
                    self.verdicts[(node, target, polarity)] = verdict
            if isinstance(verdict, str):
                self.stats[verdict] += 1
            else:
                self.stats['refuted'] += 1
                self.counterexamples.append(verdict)
            if verdict in ('cut', 'leaves'):
                self.join(node, target, polarity)
            else:
                self.join(node, node, 0)
        return self.classes

    def join(self, node, anchor, polarity):
        self.classes.append((anchor, polarity))
        self.bridged[anchor] |= self.sides[node]

    def prove(self, node, target, polarity):
        for depth in (1, 2, 0):
            bdd = Bdd(LOCAL_LIMIT)
            levels = {}
            try:
                a = self.local(bdd, node, depth, levels)
                b = self.local(bdd, target, depth, levels)
                if a == (bdd.NOT(b) if polarity else b):
                    return 'cut'
            except Budget:
                break
        bdd = Bdd(BDD_LIMIT)
        names = []
        levels = {}
        try:
            a = self.whole(bdd, node, names, levels)
            b = self.whole(bdd, target, names, levels)
            difference = bdd.XOR(a, bdd.NOT(b) if polarity else b)
        except Budget:
            return 'open'
        if difference == 0:
            return 'leaves'
        return bdd.witness(difference, names)

    def variable(self, bdd, node, levels):
        anchor, polarity = self.classes[node]
        if anchor not in levels:
            levels[anchor] = len(levels)
        v = bdd.node(levels[anchor], 0, 1)
        return bdd.NOT(v) if polarity else v

    def local(self, bdd, root, depth, levels):
        # A depth of 0 cuts only at classes that hold nodes of both netlists.
        keys = self.strash.keys
        memo = {}

        def build(node, d):
            if node in memo:
                return memo[node]
            key = keys[node]
            if key[0] == 'const':
                result = key[1]
            elif key[0] == 'not':
                result = bdd.NOT(build(key[1], d))
            elif key[0] != 'fn':
                result = self.variable(bdd, node, levels)
            elif d and (d >= depth if depth else self.bridged[self.classes[node][0]] == 3):
                result = self.variable(bdd, node, levels)
            else:
                args = [build(c, d + 1) for c in key[3]]
                result = self.strash.functions[(key[1], key[2])](*args, bdd)
            memo[node] = result
            return result
        return build(root, 0)

    def whole(self, bdd, root, names, levels):
        return from_leaves(self.strash, bdd, root, names, levels)


def from_leaves(strash, bdd, root, names, levels):
    keys = strash.keys
    memo = {}
    stack = [root]
    while stack:
        node = stack[-1]
        if node in memo:
            stack.pop()
            continue
        key = keys[node]
        if key[0] == 'const':
            memo[node] = key[1]
        elif key[0] == 'not':
            if key[1] not in memo:
                stack.append(key[1])
                continue
            memo[node] = bdd.NOT(memo[key[1]])
        elif key[0] == 'fn':
            pending = [c for c in key[3] if c not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[node] = strash.functions[(key[1], key[2])](*[memo[c] for c in key[3]], bdd)
        else:
            if key not in levels:
                levels[key] = len(names)
                names.append(key)
            memo[node] = bdd.node(levels[key], 0, 1)
        stack.pop()
    return memo[root]


# CLONES, CLOCKS AND SCAN

def read_clones(path, netlist):
    clones = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 3:
            continue
        register = fields[0].replace('\\', '')
        copies = int(fields[2])
        if register not in netlist.by_name:
            raise SystemExit('clone report names %s, which is not in %s' % (register, netlist.label))
        pattern = re.compile(re.escape(register) + r'_clone(\d+)$')
        found = [name for name in netlist.by_name if pattern.match(name)]
        if len(found) != copies - 1:
            raise SystemExit('%s: %d copies reported, %d found in %s' % (
                register, copies - 1, len(found), netlist.label))
        for name in found:
            clones[name] = register
    return clones


def mark_avoided(design):
    # Clock, scan-enable and scan-chain nets are never handed to functional logic, even when they match.
    # A buffer's input joins them only once every load of that input is on such a path.
    netlist = design.netlist
    avoided = set()
    stack = []

    def special(index, pin):
        inst = netlist.insts[index]
        cell = inst.cell
        if pin in cell.clocks or pin in cell.tests:
            return True
        if cell.kind == 'comb' and len(cell.inputs) == 1:
            out = inst.conns.get(cell.outputs[0])
            return out in avoided
        return False

    for inst in netlist.insts:
        cell = inst.cell
        if cell is None:
            continue
        for pin, net in inst.conns.items():
            if pin in cell.clocks or pin in cell.tests or (cell.kind == 'icg' and pin in cell.outputs):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in avoided or net < 2 or design.driver[net] is None:
            continue
        avoided.add(net)
        index, pin = design.driver[net]
        inst = netlist.insts[index]
        if inst.cell.kind == 'comb' and len(inst.cell.inputs) == 1:
            source = inst.conns.get(inst.cell.inputs[0], 0)
            if all(special(i, p) for i, p in design.loads[source]):
                stack.append(source)
    return avoided


def trace_through_buffers(design, net):
    netlist = design.netlist
    seen = 0
    while seen < 64:
        seen += 1
        driver = design.driver[net]
        if driver is None:
            return None
        inst = netlist.insts[driver[0]]
        if inst.cell.kind != 'comb':
            return inst
        if len(inst.cell.inputs) != 1:
            return None
        net = inst.conns.get(inst.cell.inputs[0], 0)
    return None


def is_constant_cone(design, net):
    stack = [net]
    seen = set()
    while stack:
        x = stack.pop()
        if x in seen:
            continue
        seen.add(x)
        key = design.leaf.get(x)
        if key is not None:
            if key[0] != 'const':
                return False
            continue
        driver = design.driver[x]
        if driver is None:
            return False
        inst = design.netlist.insts[driver[0]]
        stack.extend(inst.conns.get(p, 0) for p in inst.cell.inputs)
    return True


def scan_outputs(old, new):
    # A port that the routed chain drives and the synthesised netlist ties off is a scan output.
    found = set()
    for bit in new.netlist.outputs:
        if bit not in old.netlist.ids:
            continue
        source = trace_through_buffers(old, old.netlist.ids[bit])
        if source is None or source.cell.kind != 'seq':
            continue
        if is_constant_cone(new, new.netlist.ids[bit]):
            found.add(('port', bit))
    return found


def degenerate(signature, total):
    ones = bin(signature).count('1')
    return 0 < ones < DEGENERATE or 0 < total - ones < DEGENERATE


# PATCH

class Patch:
    def __init__(self):
        self.add_inst = []
        self.add_net = []
        self.disconnect = []
        self.connect = []
        self.remove = []
        self.clock = []
        self.scan = []
        self.mapped = {}
        self.copies = {}
        self.copy_nets = {}
        self.leaf_nets = {}
        self.reused = []
        self.inverted = []
        self.cells = 0
        self.nets = 0
        self.added = {}
        self.unproven = []
        self.ties = {}
        self.inverse = {}
        self.rectified = []

    def new_cell(self, master):
        self.cells += 1
        name = '%su%d' % (PREFIX, self.cells)
        self.add_inst.append((name, master))
        self.added[name] = master
        return name

    def new_net(self):
        self.nets += 1
        name = '%sn%d' % (PREFIX, self.nets)
        self.add_net.append(name)
        return name


def candidates(ctx, net, invert=False):
    anchor, polarity = ctx.classes[ctx.new_ids[net]]
    polarity ^= invert
    level = ctx.new.level[net]
    constant = ctx.strash.keys[anchor][0] == 'const'
    ranked = []
    for old_net, p in ctx.by_class.get(anchor, ()):
        if p == polarity and (old_net in ctx.tie_set or not constant):
            ranked.append((abs(ctx.old.level[old_net] - level), len(ctx.old.loads[old_net]), old_net))
    if ranked:
        return min(ranked)[2], True
    if constant:
        return None, False
    signature = ctx.new_sig[net] ^ (ctx.full if invert else 0)
    if signature in (0, ctx.full) or degenerate(signature, ctx.total):
        return None, False
    for old_net in ctx.by_sig.get(signature, ()):
        ranked.append((abs(ctx.old.level[old_net] - level), len(ctx.old.loads[old_net]), old_net))
    if ranked:
        return min(ranked)[2], False
    return None, False


def choose(ctx, patch, net, invert=False):
    found, proved = candidates(ctx, net, invert)
    if found is not None and not proved:
        shown = ('!' if invert else '') + ctx.old.netlist.names[found]
        patch.unproven.append((ctx.new.netlist.names[net], shown))
    return found


def map_net(ctx, patch, root):
    new = ctx.new
    mapped = patch.mapped
    missed = set()
    stack = [root]
    while stack:
        net = stack[-1]
        if net in mapped:
            stack.pop()
            continue
        key = new.leaf.get(net)
        if key is not None and key[0] != 'const':
            mapped[net] = leaf_net(ctx, patch, net, key)
            stack.pop()
            continue
        if net not in missed:
            found = choose(ctx, patch, net)
            if found is not None:
                mapped[net] = ctx.old.netlist.names[found]
                patch.reused.append((new.netlist.names[net], mapped[net]))
                stack.pop()
                continue
            missed.add(net)
            if new.driver[net] is not None and not cheap_copy(ctx, patch, net):
                found = choose(ctx, patch, net, invert=True)
                if found is not None:
                    out = add_gate(ctx, patch, ctx.inverter, ctx.old.netlist.names[found])
                    patch.inverted.append((new.netlist.names[net], ctx.old.netlist.names[found]))
                    mapped[net] = out
                    stack.pop()
                    continue
        if new.driver[net] is None:
            if key is not None and key[0] == 'const':
                mapped[net] = tie_net(ctx, patch, key[1])
                stack.pop()
                continue
            raise SystemExit('new netlist: net %s has no driver' % new.netlist.names[net])
        index, pin = new.driver[net]
        inst = new.netlist.insts[index]
        pending = [inst.conns[p] for p in inst.cell.inputs if p in inst.conns and inst.conns[p] not in mapped]
        if pending:
            stack.extend(reversed(pending))
            continue
        copy_output(ctx, patch, index, pin)
        stack.pop()
    return mapped[root]


def cheap_copy(ctx, patch, net):
    new = ctx.new
    index, pin = new.driver[net]
    inst = new.netlist.insts[index]
    for p in inst.cell.inputs:
        x = inst.conns.get(p)
        if x is None or x in new.leaf or x in patch.mapped or candidates(ctx, x)[0] is not None:
            continue
        return False
    return True


def copy_output(ctx, patch, index, pin):
    inst = ctx.new.netlist.insts[index]
    name = patch.copies.get(index)
    if name is None:
        name = patch.copies[index] = patch.new_cell(inst.master)
        for p in inst.cell.inputs:
            if p in inst.conns:
                patch.connect.append((name, p, patch.mapped[inst.conns[p]]))
    out = patch.copy_nets.get((index, pin))
    if out is None:
        out = patch.copy_nets[(index, pin)] = patch.new_net()
        patch.connect.append((name, pin, out))
    patch.mapped[inst.conns[pin]] = out


def add_gate(ctx, patch, master, source, out=None):
    cell = ctx.cells[master]
    name = patch.new_cell(master)
    if out is None:
        out = patch.new_net()
    patch.connect.append((name, cell.inputs[0], source))
    patch.connect.append((name, cell.outputs[0], out))
    return out


def tie_net(ctx, patch, value):
    if ctx.tie_nets[value]:
        return ctx.old.netlist.names[ctx.tie_nets[value][0]]
    if value not in patch.ties:
        name = patch.new_cell(ctx.tie_masters[value])
        patch.ties[value] = patch.new_net()
        patch.connect.append((name, ctx.tie_pins[value], patch.ties[value]))
    return patch.ties[value]


def leaf_net(ctx, patch, net, key):
    old = ctx.old
    kind = key[0]
    if kind == 'port':
        if key[1] not in old.netlist.ids or key[1] not in old.netlist.inputs:
            raise SystemExit('input %s is not a port of the routed netlist' % key[1])
        return buffered_port(ctx, key[1])
    if kind == 'undriven':
        raise SystemExit('new netlist: net %s has no driver' % key[2])
    name, pin = key[1], key[2]
    index = old.netlist.by_name.get(name)
    if index is not None and old.netlist.insts[index].cell.kind != 'comb':
        inst = old.netlist.insts[index]
        if pin in inst.conns:
            return old.netlist.names[inst.conns[pin]]
        out = patch.new_net()
        patch.connect.append((name, pin, out))
        return out
    if name not in ctx.added_set:
        raise SystemExit('%s is neither in the routed netlist nor among the added cells' % name)
    out = patch.leaf_nets.get((name, pin))
    if out is None:
        out = patch.leaf_nets[(name, pin)] = patch.new_net()
        patch.connect.append((name, pin, out))
    return out


def buffered_port(ctx, bit):
    # Take the input buffer's output rather than the port net, which should keep its single load.
    old = ctx.old
    port = old.netlist.ids[bit]
    anchor, polarity = ctx.classes[ctx.old_ids[port]]
    ranked = [(old.level[net], len(old.loads[net]), net) for net, p in ctx.by_class.get(anchor, ())
              if p == polarity and old.driver[net] is not None]
    return old.netlist.names[min(ranked)[2]] if ranked else bit


def scan_master(master):
    m = re.match(r'DFFHQNx(\d+)_ASAP7_75t_(\w+)$', master)
    if not m:
        raise SystemExit('no scan equivalent for %s' % master)
    return 'SDFHx%s_ASAP7_75t_%s' % m.groups()


# RECTIFICATION
# A changed endpoint whose new function only adds or removes minterms is kept on its routed net, which is
# combined with a product of a few existing nets, when that costs fewer cells than copying its cone. The
# product is found on the signatures and then proved from the leaves.

def copy_cost(ctx, patch, net, seen):
    new = ctx.new
    cost = 0
    stack = [net]
    while stack:
        x = stack.pop()
        if x in seen or x in patch.mapped or x in new.leaf:
            continue
        seen.add(x)
        driver = new.driver[x]
        if driver is None or candidates(ctx, x)[0] is not None:
            continue
        cost += 1
        inst = new.netlist.insts[driver[0]]
        stack.extend(inst.conns[p] for p in inst.cell.inputs if p in inst.conns)
    return cost


def find_cell(ctx, width, table):
    key = (width, table)
    if key not in ctx.cell_search:
        ctx.cell_search[key] = None
        for master in ctx.allowed:
            cell = ctx.cells[master]
            if len(cell.inputs) != width or len(cell.outputs) != 1:
                continue
            own = cell.tables[cell.outputs[0]]
            for order in itertools.permutations(range(width)):
                if permuted(own, width, order) == table:
                    ctx.cell_search[key] = (master, [cell.inputs[order[i]] for i in range(width)])
                    break
            if ctx.cell_search[key]:
                break
    return ctx.cell_search[key]


def permuted(table, width, order):
    out = 0
    for m in range(1 << width):
        pins = sum(((m >> i) & 1) << order[i] for i in range(width))
        out |= ((table >> pins) & 1) << m
    return out


def combine_table(width, form):
    # Input 0 is the routed net, the others are the literals.
    table = 0
    for m in range(1 << width):
        rest = m >> 1
        if form == 'or':
            bit = (m & 1) | (rest == (1 << (width - 1)) - 1)
        else:
            bit = (m & 1) & (rest != 0)
        table |= bit << m
    return table


def search_literals(ctx, patch, net, on, off):
    new = ctx.new
    pool = []
    seen = set()
    stack = [net]
    while stack and len(pool) < 400:
        x = stack.pop()
        if x in seen or x < 2:
            continue
        seen.add(x)
        if x != net:
            pool.append(x)
        driver = new.driver[x]
        if driver is not None and x not in new.leaf:
            inst = new.netlist.insts[driver[0]]
            stack.extend(inst.conns[p] for p in inst.cell.inputs if p in inst.conns)
    literals = []
    for x in pool:
        for polarity in (0, 1):
            sig = ctx.new_sig[x] ^ (ctx.full if polarity else 0)
            if on & ~sig or sig == ctx.full:
                continue
            cost = literal_cost(ctx, patch, x, polarity)
            literals.append((-bin(off & ~sig).count('1'), cost, x, polarity, sig))
    literals.sort(key=lambda item: item[:4])
    literals = literals[:RECTIFY_POOL]
    found = []
    for size in (1, 2, 3):
        for group in itertools.combinations(literals, size):
            product = ctx.full
            for item in group:
                product &= item[4]
            if off & product == 0:
                found.append((sum(item[1] for item in group), size, [(item[2], item[3]) for item in group]))
    return [group for cost, size, group in sorted(found)[:RECTIFY_TRIES]]


def literal_cost(ctx, patch, net, polarity):
    cost = copy_cost(ctx, patch, net, set())
    if polarity and candidates(ctx, net, invert=True)[0] is None and net not in patch.inverse:
        cost += 1
    return cost


def rectify(ctx, patch, key):
    if key[0] != 'pin':
        return None
    net, old_net = ctx.new.endpoints[key], ctx.old.endpoints[key]
    if net is None or old_net is None:
        return None
    new_sig, old_sig, full = ctx.new_sig[net], ctx.old_sig[old_net], ctx.full
    if old_sig & ~new_sig == 0:
        form, on, off = 'or', new_sig & ~old_sig, full ^ new_sig
    elif new_sig & ~old_sig == 0:
        form, on, off = 'and', old_sig & ~new_sig, new_sig
    else:
        return None
    budget = copy_cost(ctx, patch, net, set())
    for literals in search_literals(ctx, patch, net, on, off):
        if form == 'and':
            literals = [(x, p ^ 1) for x, p in literals]
        cells = find_cell(ctx, len(literals) + 1, combine_table(len(literals) + 1, form))
        if cells is None or 1 + sum(literal_cost(ctx, patch, x, p) for x, p in literals) >= budget:
            continue
        if not prove_rectification(ctx, net, old_net, literals, form):
            continue
        master, pins = cells
        inputs = [ctx.old.netlist.names[old_net]] + [literal_net(ctx, patch, x, p) for x, p in literals]
        name = patch.new_cell(master)
        out = patch.new_net()
        for pin, source in zip(pins, inputs):
            patch.connect.append((name, pin, source))
        patch.connect.append((name, ctx.cells[master].outputs[0], out))
        names = ['%s%s' % ('!' if p else '', ctx.new.netlist.names[x]) for x, p in literals]
        joiner = ' | ' if form == 'and' else ' & '
        patch.rectified.append('%s = D %s (%s)' % (format_key(key), '|' if form == 'or' else '&',
                                                    joiner.join(names)))
        return out
    return None


def prove_rectification(ctx, net, old_net, literals, form):
    bdd = Bdd(CHECK_LIMIT)
    names, levels = [], {}
    try:
        target = from_leaves(ctx.strash, bdd, ctx.new_ids[net], names, levels)
        result = from_leaves(ctx.strash, bdd, ctx.old_ids[old_net], names, levels)
        terms = []
        for x, polarity in literals:
            term = from_leaves(ctx.strash, bdd, ctx.new_ids[x], names, levels)
            terms.append(bdd.NOT(term) if polarity else term)
        combined = terms[0]
        for term in terms[1:]:
            combined = bdd.AND(combined, term) if form == 'or' else bdd.OR(combined, term)
        result = bdd.OR(result, combined) if form == 'or' else bdd.AND(result, combined)
        return result == target
    except Budget:
        return False


def literal_net(ctx, patch, net, polarity):
    if not polarity:
        return map_net(ctx, patch, net)
    found = choose(ctx, patch, net, invert=True)
    if found is not None:
        return ctx.old.netlist.names[found]
    if net not in patch.inverse:
        patch.inverse[net] = add_gate(ctx, patch, ctx.inverter, map_net(ctx, patch, net))
    return patch.inverse[net]


def build_patch(ctx):
    patch = Patch()
    new, old = ctx.new, ctx.old

    # added registers and clock gates
    for name in ctx.added_names:
        inst = new.netlist.insts[new.netlist.by_name[name]]
        master = scan_master(inst.master) if inst.cell.kind == 'seq' else inst.master
        patch.add_inst.append((name, master))
        patch.added[name] = master
        for pin in sorted(inst.cell.clocks):
            if pin in inst.conns:
                patch.clock.append((name, pin, new.netlist.names[inst.conns[pin]]))
        if inst.cell.kind == 'icg':
            for pin in inst.cell.outputs:
                if pin in inst.conns:
                    patch.clock.append((name, pin, new.netlist.names[inst.conns[pin]]))
            for pin in sorted(inst.cell.tests):
                if pin in inst.conns:
                    patch.scan.append((name, pin, new.netlist.names[inst.conns[pin]]))
        else:
            patch.scan.append((name, 'SE', ctx.scan_enable))
            patch.scan.append((name, 'SI', '-'))

    # changed and added endpoints
    for key in ctx.changed + ctx.added_endpoints:
        net = new.endpoints[key]
        target = rectify(ctx, patch, key) if key in ctx.changed else None
        if target is None:
            target = map_net(ctx, patch, net)
        if key[0] == 'port':
            reconnect_port(ctx, patch, key[1], target)
            continue
        name, pin = key[1], key[2]
        if key in ctx.added_endpoints:
            patch.connect.append((name, pin, target))
            continue
        for inst_name in [name] + ctx.copies_of.get(name, []):
            inst = old.netlist.insts[old.netlist.by_name[inst_name]]
            if pin in inst.conns:
                patch.disconnect.append((inst_name, pin))
            patch.connect.append((inst_name, pin, target))
    return patch


def reconnect_port(ctx, patch, bit, target):
    old = ctx.old
    net = old.netlist.ids[bit]
    driver = old.driver[net]
    if driver is not None:
        inst = old.netlist.insts[driver[0]]
        if inst.cell.is_buffer:
            patch.disconnect.append((inst.name, inst.cell.inputs[0]))
            patch.connect.append((inst.name, inst.cell.inputs[0], target))
            return
        patch.disconnect.append((inst.name, driver[1]))
    add_gate(ctx, patch, ctx.buffer, target, bit)


# SWEEP

def sweep(ctx, patch):
    old = ctx.old
    netlist = old.netlist
    region = set()
    for key in ctx.changed:
        if key[0] == 'port':
            region |= old.cone(netlist.ids[key[1]])
        else:
            for inst_name in [key[1]] + ctx.copies_of.get(key[1], []):
                net = netlist.insts[netlist.by_name[inst_name]].conns.get(key[2])
                if net is not None:
                    region |= old.cone(net)
    loads = {}
    for index in region:
        for pin, net in netlist.insts[index].conns.items():
            if pin in netlist.insts[index].cell.outputs:
                loads[net] = set(old.loads[net])
    for inst_name, pin in patch.disconnect:
        index = netlist.by_name.get(inst_name)
        net = netlist.insts[index].conns.get(pin) if index is not None else None
        if net in loads:
            loads[net].discard((index, pin))
    used = set(ctx.old.netlist.ids.get(net) for inst_name, pin, net in patch.connect)
    removable = set()
    for index in region:
        inst = netlist.insts[index]
        cell = inst.cell
        if cell.kind != 'comb' or not cell.inputs or index in ctx.clock_cells:
            continue
        removable.add(index)
    removed = []
    work = sorted(removable)
    while work:
        index = work.pop()
        if index not in removable:
            continue
        inst = netlist.insts[index]
        outs = [inst.conns[p] for p in inst.cell.outputs if p in inst.conns]
        if any(loads.get(n) or n in old.port_out or n in used for n in outs):
            continue
        removable.discard(index)
        removed.append(inst.name)
        for pin in inst.cell.inputs:
            net = inst.conns.get(pin)
            if net in loads:
                loads[net].discard((index, pin))
                if not loads[net] and old.driver[net] is not None:
                    work.append(old.driver[net][0])
    patch.remove = sorted(removed)


# SELF-CHECK

def apply_patch(old_netlist, patch, cells, clones):
    netlist = Netlist(old_netlist.label + ' with patch')
    netlist.names = list(old_netlist.names)
    netlist.ids = dict(old_netlist.ids)
    netlist.inputs = old_netlist.inputs
    netlist.outputs = old_netlist.outputs
    gone = set(patch.remove)
    for inst in old_netlist.insts:
        if inst.name in gone:
            continue
        copy = Inst(inst.name, inst.master, dict(inst.conns))
        copy.cell = inst.cell
        netlist.add(copy)
    for name, master in patch.add_inst:
        inst = Inst(name, master, {})
        inst.cell = cells[master]
        netlist.add(inst)
    for name in patch.add_net:
        netlist.net(name)
    for name, pin in patch.disconnect:
        del netlist.insts[netlist.by_name[name]].conns[pin]
    for name, pin, net in patch.connect:
        netlist.insts[netlist.by_name[name]].conns[pin] = netlist.net(net)
    return Design(netlist, clones)


def self_check(ctx, patch, seed):
    patched = apply_patch(ctx.old.netlist, patch, ctx.cells, ctx.clones)
    old_values, total = simulate(ctx.old, seed, ctx.corners)
    new_values, _ = simulate(ctx.new, seed, ctx.corners)
    patched_values, _ = simulate(patched, seed, ctx.corners)
    failures = {}

    # every endpoint against the new netlist, or the routed one where the new netlist has none
    for key, net in sorted(ctx.new.endpoints.items()):
        if key in ctx.scan_ports:
            continue
        there = patched.endpoints.get(key)
        if there is None:
            failures[key] = 'missing after the patch'
        elif net is not None and new_values[net] != patched_values[there]:
            failures[key] = 'differs from the new netlist'
    for key, net in sorted(ctx.old.endpoints.items()):
        if key in ctx.new.endpoints and key not in ctx.scan_ports:
            continue
        there = patched.endpoints.get(key)
        if there is None or (net is not None and old_values[net] != patched_values[there]):
            failures[key] = 'no longer matches the routed netlist'
    for copy, original in sorted(ctx.clones.items()):
        inst = patched.netlist.insts[patched.netlist.by_name[copy]]
        source = patched.netlist.insts[patched.netlist.by_name[original]]
        for pin, net in sorted(inst.conns.items()):
            if pin in source.cell.inputs and pin not in source.cell.clocks and pin not in source.cell.tests:
                if patched_values[net] != patched_values[source.conns.get(pin, 0)]:
                    failures[('pin', copy, pin)] = 'differs from %s' % original

    # exact comparison of the touched endpoints
    ids = ctx.strash.label(patched)
    for key in ctx.changed + ctx.added_endpoints:
        a, b = ctx.new_ids[ctx.new.endpoints[key]], ids[patched.endpoints[key]]
        if key in failures or a == b:
            continue
        bdd = Bdd(CHECK_LIMIT)
        names, levels = [], {}
        try:
            difference = bdd.XOR(from_leaves(ctx.strash, bdd, a, names, levels),
                                 from_leaves(ctx.strash, bdd, b, names, levels))
        except Budget:
            failures[key] = 'undecided, its diagram exceeds %d nodes' % CHECK_LIMIT
            continue
        if difference:
            witness = bdd.witness(difference, names)
            shown = ', '.join('%s=%d' % ('.'.join(str(k) for k in var[1:]), bit)
                              for var, bit in sorted(witness.items())[:6])
            failures[key] = 'differs from the new netlist, for example with %s' % shown
    return ['%s %s' % (format_key(key), text) for key, text in sorted(failures.items())], total


def wreck(ctx, patch):
    # Move the first input of the first copied gate to an unrelated primary input.
    quiet = []
    for bit in sorted(ctx.old.netlist.inputs):
        loads = ctx.old.loads[ctx.old.netlist.ids[bit]]
        special = [i for i, p in loads if i in ctx.clock_cells or p in ctx.old.netlist.insts[i].cell.clocks
                   or p in ctx.old.netlist.insts[i].cell.tests]
        if loads and not special:
            quiet.append(bit)
    for position, (name, pin, net) in enumerate(patch.connect):
        cell = ctx.cells.get(patch.added.get(name))
        if cell is None or cell.kind != 'comb' or pin not in cell.inputs:
            continue
        bit = next(b for b in quiet if b != net)
        patch.connect[position] = (name, pin, bit)
        print('broken on purpose: %s/%s moved from %s to %s' % (name, pin, net, bit), file=sys.stderr)
        return
    raise SystemExit('no copied gate to break')


def format_key(key):
    if key[0] == 'port':
        return 'port %s' % key[1]
    return '%s/%s' % (key[1], key[2])


# MATCHING

def analyse(ctx, seed):
    ctx.old_sig, ctx.total = simulate(ctx.old, seed, ctx.corners)
    ctx.new_sig, _ = simulate(ctx.new, seed, ctx.corners)
    ctx.full = (1 << ctx.total) - 1
    keys = ctx.strash.keys
    node_sig = [None] * len(keys)
    for ids, sigs in ((ctx.old_ids, ctx.old_sig), (ctx.new_ids, ctx.new_sig)):
        for net, node in enumerate(ids):
            if node is not None:
                node_sig[node] = sigs[net]
    for node, key in enumerate(keys):
        if node_sig[node] is None:
            if key[0] == 'not':
                node_sig[node] = ctx.full ^ node_sig[key[1]]
            else:
                node_sig[node] = leaf_value(key, seed, ctx.total, ctx.corners)
    classes = Classes(ctx.strash, ctx.sides, ctx.verdicts)
    ctx.classes = classes.run(node_sig, ctx.full)
    ctx.class_stats = classes.stats

    ctx.by_class = defaultdict(list)
    ctx.by_sig = defaultdict(list)
    for net in range(2, len(ctx.old.netlist.names)):
        node = ctx.old_ids[net]
        if node is None or net in ctx.avoided:
            continue
        key = ctx.old.leaf.get(net)
        if key is not None and key[0] in ('gclk', 'undriven'):
            continue
        anchor, polarity = ctx.classes[node]
        ctx.by_class[anchor].append((net, polarity))
        ctx.by_sig[ctx.old_sig[net]].append(net)

    changed, added = [], []
    ctx.sim_only = set()
    for key, net in sorted(ctx.new.endpoints.items()):
        if key in ctx.scan_ports:
            continue
        if key[0] == 'pin' and key[1] in ctx.added_set:
            added.append(key)
            continue
        if key not in ctx.old.endpoints:
            raise SystemExit('endpoint %s of the new netlist has no counterpart' % format_key(key))
        old_net = ctx.old.endpoints[key]
        if net is None or old_net is None:
            if net != old_net:
                changed.append(key)
        elif ctx.new_sig[net] != ctx.old_sig[old_net]:
            changed.append(key)
        elif ctx.classes[ctx.new_ids[net]] != ctx.classes[ctx.old_ids[old_net]]:
            ctx.sim_only.add(key)
    return changed, added, classes.counterexamples


# OUTPUT

def write_patch(path, patch):
    lines = []
    lines += ['add_inst %s %s' % item for item in patch.add_inst]
    lines += ['add_net %s' % name for name in patch.add_net]
    lines += ['disconnect %s %s' % item for item in patch.disconnect]
    lines += ['connect %s %s %s' % item for item in patch.connect]
    lines += ['remove_inst %s' % name for name in patch.remove]
    lines += ['clock %s %s %s' % item for item in patch.clock]
    lines += ['scan %s %s %s' % item for item in patch.scan]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_report(path, ctx, patch, rounds, check_total, failures):
    old_masters = {inst.name: inst.master for inst in ctx.old.netlist.insts}
    lines = ['ECO patch report', '']
    lines.append('endpoints compared      %d' % sum(1 for k in ctx.new.endpoints if k not in ctx.scan_ports))
    lines.append('endpoints changed       %d' % len(ctx.changed))
    lines.append('endpoints added         %d' % len(ctx.added_endpoints))
    lines.append('scan outputs skipped    %d' % len(ctx.scan_ports))
    lines.append('cells added             %d' % len(patch.add_inst))
    lines.append('cells removed           %d' % len(patch.remove))
    lines.append('nets reused             %d' % len(patch.reused))
    lines.append('nets reused inverted    %d' % len(patch.inverted))
    lines.append('endpoints rectified     %d (routed net kept and combined)' % len(patch.rectified))
    lines.append('patterns                %d (%d random in %d bias blocks, %d from %d counterexamples)' % (
        ctx.total, BLOCK * len(BIASES), len(BIASES), CORNER_COPIES * len(ctx.corners), len(ctx.corners)))
    lines.append('rounds                  %d' % rounds)
    stats = ctx.class_stats
    lines.append('proofs                  %d over cuts, %d from the leaves, %d refuted, %d over the limit'
                 % (stats['cut'], stats['leaves'], stats['refuted'], stats['open']))
    lines.append('self-check patterns     %d' % check_total)
    verdict = 'FAILED, %d endpoints' % len(failures) if failures else 'passed'
    lines.append('self-check              %s' % verdict)
    lines.append('endpoints by simulation %d (unchanged, proof over the size limit)' % len(ctx.sim_only))
    lines.append('nets by simulation      %d (reused, proof over the size limit)' % len(patch.unproven))
    only_old = sorted(k for k in ctx.old.endpoints if k not in ctx.new.endpoints and k not in ctx.scan_ports)
    lines.append('routed-only endpoints   %d' % len(only_old))
    for label, count in ctx.pitfalls.items():
        lines.append('%-23s %d' % (label, count))

    lines += ['', 'Changed endpoints']
    lines += ['  ' + format_key(k) for k in ctx.changed] or ['  none']
    lines += ['', 'Added endpoints']
    lines += ['  ' + format_key(k) for k in ctx.added_endpoints] or ['  none']
    if patch.rectified:
        lines += ['', 'Rectified endpoints']
        lines += ['  ' + line for line in patch.rectified]
    lines += ['', 'Cells added by master']
    for master, count in sorted(Counter(m for n, m in patch.add_inst).items()):
        lines.append('  %-28s %d' % (master, count))
    lines += ['', 'Cells removed by master']
    for master, count in sorted(Counter(old_masters[n] for n in patch.remove).items()):
        lines.append('  %-28s %d' % (master, count))
    if ctx.sim_only:
        lines += ['', 'Endpoints matched by simulation only (proof over the size limit)']
        lines += ['  ' + format_key(k) for k in sorted(ctx.sim_only)]
    if patch.unproven:
        lines += ['', 'Nets reused by simulation only (proof over the size limit)']
        lines += ['  %s -> %s' % item for item in patch.unproven]
    if ctx.scan_ports:
        lines += ['', 'Scan outputs skipped']
        lines += ['  ' + format_key(k) for k in sorted(ctx.scan_ports)]
    if only_old:
        lines += ['', 'Endpoints only in the routed netlist (left as they are)']
        lines += ['  ' + format_key(k) for k in only_old]
    if failures:
        lines += ['', 'Self-check failures']
        lines += ['  ' + f for f in failures]
    lines += ['', 'Cells removed']
    lines += ['  %s %s' % (n, old_masters[n]) for n in patch.remove] or ['  none']
    lines += ['', 'Nets reused (new netlist -> routed netlist)']
    lines += ['  %s -> %s' % item for item in patch.reused]
    lines += ['  %s -> !%s' % item for item in patch.inverted]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# MAIN

def most_used(netlist, test):
    counts = Counter(inst.master for inst in netlist.insts if inst.cell is not None and test(inst.cell))
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def prepare(args):
    cells = read_liberty(args.liberty)
    old_netlist = read_verilog(args.old, 'routed netlist')
    new_netlist = read_verilog(args.new, 'new netlist')
    bind(old_netlist, cells)
    bind(new_netlist, cells)
    clones = read_clones(args.clones, old_netlist)
    for name in list(old_netlist.by_name) + list(old_netlist.ids):
        if name.startswith(PREFIX):
            raise SystemExit('%s already uses the prefix %s' % (name, PREFIX))

    ctx = SimpleNamespace(cells=cells, clones=clones, corners=[], verdicts={})
    ctx.copies_of = defaultdict(list)
    for copy, original in sorted(clones.items()):
        ctx.copies_of[original].append(copy)
    ctx.old = Design(old_netlist, clones)
    ctx.new = Design(new_netlist, {})
    ctx.avoided = mark_avoided(ctx.old)
    ctx.clock_cells = set(ctx.old.driver[n][0] for n in ctx.avoided if ctx.old.driver[n] is not None)
    ctx.scan_ports = scan_outputs(ctx.old, ctx.new)
    ctx.added_names = sorted(
        inst.name for inst in new_netlist.insts
        if inst.cell is not None and inst.cell.kind in ('seq', 'icg')
        and inst.name not in old_netlist.by_name)
    ctx.added_set = set(ctx.added_names)

    # shared structure of both netlists
    ctx.strash = Strash()
    ctx.old_ids = ctx.strash.label(ctx.old)
    ctx.new_ids = ctx.strash.label(ctx.new)
    ctx.sides = [0] * len(ctx.strash.keys)
    for side, ids in ((1, ctx.old_ids), (2, ctx.new_ids)):
        for node in ids:
            if node is not None:
                ctx.sides[node] |= side

    # cells and nets the patch may add or take
    ctx.inverter = most_used(new_netlist, lambda c: c.is_inverter)
    ctx.buffer = most_used(new_netlist, lambda c: c.is_buffer)
    used = set(inst.master for inst in new_netlist.insts)
    ctx.tie_masters, ctx.tie_pins = {}, {}
    for cell in sorted(cells.values(), key=lambda c: (c.name not in used, c.name)):
        if cell.kind == 'comb' and not cell.inputs and len(cell.outputs) == 1:
            value = 1 if cell.tables[cell.outputs[0]] else 0
            ctx.tie_masters.setdefault(value, cell.name)
            ctx.tie_pins.setdefault(value, cell.outputs[0])
    ctx.tie_nets = {0: [], 1: []}
    for net, driver in enumerate(ctx.old.driver):
        if driver is not None and net not in ctx.avoided:
            cell = old_netlist.insts[driver[0]].cell
            if cell.kind == 'comb' and not cell.inputs:
                ctx.tie_nets[1 if cell.tables[driver[1]] else 0].append(net)
    ctx.tie_set = set(ctx.tie_nets[0] + ctx.tie_nets[1])
    ctx.cell_search = {}
    counts = Counter(inst.master for inst in new_netlist.insts
                     if inst.cell is not None and inst.cell.kind == 'comb')
    ctx.allowed = sorted(counts, key=lambda master: (-counts[master], master))
    enables = Counter(new_netlist.names[inst.conns[p]] for inst in new_netlist.insts
                      if inst.cell is not None and inst.cell.kind == 'icg'
                      for p in sorted(inst.cell.tests) if p in inst.conns)
    ctx.scan_enable = enables.most_common(1)[0][0] if enables else '-'
    ctx.pitfalls = {
        'assign statements': len(old_netlist.aliases) + len(new_netlist.aliases),
        'undriven nets': len(ctx.old.undriven) + len(ctx.new.undriven),
        'unconnected cell inputs': ctx.old.unconnected + ctx.new.unconnected,
    }
    return ctx


def main():
    parser = argparse.ArgumentParser(
        description='Write a functional ECO patch that makes the routed netlist compute the functions\n'
                    'of a netlist synthesised from changed RTL.',
        epilog=PATCH_FORMAT, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--old', required=True, metavar='NETLIST', help='routed netlist (Verilog)')
    parser.add_argument('--clones', required=True, metavar='REPORT',
                        help='register copies report of the clone stage')
    parser.add_argument('--new', required=True, metavar='NETLIST',
                        help='netlist synthesised from the changed RTL')
    parser.add_argument('--liberty', required=True, nargs='+', metavar='FILE',
                        help='Liberty files of all cells and macros')
    parser.add_argument('--patch', required=True, metavar='OUT', help='patch file to write')
    parser.add_argument('--report', required=True, metavar='OUT', help='report to write')
    parser.add_argument('--seed', type=int, default=1, metavar='N', help='seed of the random patterns')
    parser.add_argument('--break', dest='break_patch', action='store_true',
                        help='mis-connect one copied gate, to show that the self-check catches it')
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    start = time.time()
    ctx = prepare(args)
    loaded = time.time()

    # match, refine with counterexamples, build the patch
    rounds = 0
    while True:
        rounds += 1
        changed, added, refuted = analyse(ctx, args.seed)
        ctx.changed, ctx.added_endpoints = changed, added
        if not refuted:
            break
        if rounds == MAX_ROUNDS:
            raise SystemExit('counterexamples still found after %d rounds' % rounds)
        ctx.corners.extend(refuted)
    patch = build_patch(ctx)
    sweep(ctx, patch)
    if args.break_patch:
        wreck(ctx, patch)

    # self-check with fresh patterns
    failures, check_total = self_check(ctx, patch, args.seed + 7919)
    write_report(args.report, ctx, patch, rounds, check_total, failures)
    elapsed = time.time() - start
    if failures:
        # A patch that fails its own check is not left where the layout stage would pick it up.
        if os.path.exists(args.patch):
            os.remove(args.patch)
        for line in failures:
            print('self-check: %s' % line, file=sys.stderr)
        return 1
    write_patch(args.patch, patch)
    print('patch: %d cells added, %d removed, %d endpoints changed, %d added, %.1f s (%.1f s reading)' % (
        len(patch.add_inst), len(patch.remove), len(ctx.changed), len(ctx.added_endpoints), elapsed,
        loaded - start))
    return 0


if __name__ == '__main__':
    sys.exit(main())
