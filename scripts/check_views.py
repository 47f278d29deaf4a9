#!/usr/bin/env python3
"""Hand-off view comparison"""
import argparse
import re
import sys

EDGES = ('west', 'east', 'north', 'south')
SUPPLY_LAYERS = ('M8', 'M9')
COVERED_LAYERS = ('M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7')
LEF_DIRECTIONS = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout'}
ANCHOR_RANK = {'south': 0, 'west': 0, 'centre': 1, 'north': 2, 'east': 2}


class ViewError(Exception):
    pass


def bit_name(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f'{path}: cannot be read ({error.strerror})')


# LEF abstract

def read_lef(path):
    text = read_text(path)
    macro = re.search(r'^MACRO\s+(\S+)(.*?)^END\s+\1\s*$', text, re.M | re.S)
    if not macro:
        raise ViewError(f'{path}: no MACRO')
    body = macro.group(2)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
    if not size:
        raise ViewError(f'{path}: MACRO {macro.group(1)} has no SIZE')
    lef = {'name': macro.group(1), 'width': float(size.group(1)), 'height': float(size.group(2)),
           'pins': {}, 'obstructions': {}}
    for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r'DIRECTION\s+(\w+)\s*;', pin_body)
        use = re.search(r'USE\s+(\w+)\s*;', pin_body)
        if not direction:
            raise ViewError(f'{path}: pin {name} has no DIRECTION')
        lef['pins'][name] = {'direction': LEF_DIRECTIONS.get(direction.group(1), direction.group(1).lower()),
                             'use': use.group(1) if use else 'SIGNAL',
                             'shapes': read_shapes(path, name, pin_body)}
    obstruction = re.search(r'^\s*OBS\s*$(.*?)^\s*END\s*$', body, re.M | re.S)
    if obstruction:
        for layer, rect in read_shapes(path, 'OBS', obstruction.group(1)):
            lef['obstructions'].setdefault(layer, []).append(rect)
    return lef


def read_shapes(path, owner, body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            if layer is None or len(words) != 5:
                raise ViewError(f'{path}: {owner} has an unreadable line "{line.strip()}"')
            shapes.append((layer, tuple(float(value) for value in words[1:])))
        elif words[0] not in ('PORT', 'END', 'DIRECTION', 'USE', 'SHAPE', 'CLASS'):
            raise ViewError(f'{path}: {owner} has an unreadable line "{line.strip()}"')
    return shapes


def pin_edge(lef, shapes):
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 == 0:
            edges.add('west')
        if x2 == lef['width']:
            edges.add('east')
        if y1 == 0:
            edges.add('south')
        if y2 == lef['height']:
            edges.add('north')
    return edges


def along_edge(edge, rect):
    x1, y1, x2, y2 = rect
    return (y1 + y2) / 2 if edge in ('west', 'east') else (x1 + x2) / 2


def read_pin_file(path):
    pins = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if len(words) != 3:
            raise ViewError(f'{path}:{number}: expected a pin, its layer and its anchor, found "{line}"')
        pins.append({'name': words[0], 'layer': words[1], 'anchor': words[2]})
    if not pins:
        raise ViewError(f'{path}: no pins')
    return pins


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = [token for token in TOKEN.findall(read_text(path))
              if token.strip() and not token.startswith('/*') and token != '\\\n']
    position = 0
    root = Group('root', [])
    stack = [root]
    while position < len(tokens):
        word = tokens[position]
        if word == '}':
            stack.pop()
            if not stack:
                raise ViewError(f'{path}: unbalanced braces')
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = tokens.index(';', position)
            stack[-1].attributes[word] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == '(':
            close = tokens.index(')', position)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ',']
            after = tokens[close + 1] if close + 1 < len(tokens) else ''
            if after == '{':
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(word, args)
                position = close + 2 if after == ';' else close + 1
        else:
            raise ViewError(f'{path}: unreadable Liberty near "{" ".join(tokens[position:position + 6])}"')
    if len(stack) != 1:
        raise ViewError(f'{path}: a group is not closed')
    libraries = root.find('library')
    if len(libraries) != 1:
        raise ViewError(f'{path}: expected one library, found {len(libraries)}')
    return libraries[0]


def liberty_cell(path, name):
    library = read_liberty(path)
    cells = [cell for cell in library.find('cell') if cell.args == [name]]
    if not cells:
        raise ViewError(f'{path}: no cell {name}')
    types = {group.args[0]: group for group in library.find('type')}
    cell = cells[0]
    pins, buses = {}, {}
    for pin in cell.find('pin'):
        pins[pin.args[0]] = pin
    for bus in cell.find('bus'):
        name = bus.args[0]
        kind = types.get(bus.attributes.get('bus_type'))
        if kind is None:
            raise ViewError(f'{path}: bus {name} has no type')
        high, low = int(kind.attributes['bit_from']), int(kind.attributes['bit_to'])
        buses[name] = (max(high, low), min(high, low), bus.attributes.get('direction'))
        for pin in bus.find('pin'):
            pin.attributes.setdefault('direction', bus.attributes.get('direction'))
            pins[pin.args[0]] = pin
    return pins, buses


def table_values(group):
    values = group.attributes.get('values')
    if values is None:
        return None
    return [float(value) for row in values for value in row.split(',')]


def liberty_arcs(path, pins):
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            related = timing.attributes.get('related_pin', '')
            for table in timing.groups:
                values = table_values(table)
                if values is None:
                    raise ViewError(f'{path}: {name} {kind} {table.kind} has no values')
                arcs[(name, related, kind, table.kind)] = values
    return arcs


# netlist

def read_netlist(path, module):
    text = read_text(path)
    found = re.search(r'\bmodule\s+' + re.escape(module) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not found:
        raise ViewError(f'{path}: no module {module}')
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', found.group(1), re.M):
        for name in match.group(4).split(','):
            name = name.strip()
            width = None if match.group(2) is None else (max(int(match.group(2)), int(match.group(3))),
                                                         min(int(match.group(2)), int(match.group(3))))
            ports[name] = (match.group(1), width)
    if not ports:
        raise ViewError(f'{path}: module {module} declares no ports')
    return ports


# comparisons

class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        print(f'check_views: FAIL {text}')

    def note(self, text):
        print(f'check_views: {text}')


def lef_signals(lef):
    return {name: pin for name, pin in lef['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}


def lef_buses(report, signals):
    buses = {}
    for name, pin in signals.items():
        base, index = bit_name(name)
        if index is not None:
            buses.setdefault(base, {'bits': set(), 'direction': pin['direction']})['bits'].add(index)
    for base, bus in buses.items():
        if bus['bits'] != set(range(len(bus['bits']))):
            report.fail(f'LEF: bus {base} has bits {sorted(bus["bits"])}, not 0 to {len(bus["bits"]) - 1}')
    return {base: (len(bus['bits']) - 1, 0) for base, bus in buses.items()}


def check_edges(report, lef, pin_files):
    signals = lef_signals(lef)
    on_edge = {edge: [] for edge in EDGES}
    for name, pin in signals.items():
        edges = pin_edge(lef, pin['shapes'])
        if len(edges) != 1:
            report.fail(f'LEF: {name} lies on {len(edges)} edges, not on one')
            continue
        edge = edges.pop()
        rect = pin['shapes'][0][1]
        on_edge[edge].append((along_edge(edge, rect), name, {layer for layer, _ in pin['shapes']}))
    listed = set()
    for edge in EDGES:
        if edge not in pin_files:
            report.fail(f'{edge} edge: no pin order given')
            continue
        # The flow packs each anchor's group against its end of the edge in
        # file order, so the groups are ranked by anchor before comparing.
        order = read_pin_file(pin_files[edge])
        for pin in order:
            if pin['anchor'] not in ANCHOR_RANK:
                raise ViewError(f'{pin_files[edge]}: {pin["name"]} has the unknown anchor {pin["anchor"]}')
        order.sort(key=lambda pin: ANCHOR_RANK[pin['anchor']])
        listed.update(pin['name'] for pin in order)
        placed = sorted(on_edge[edge])
        names = [name for _, name, _ in placed]
        wanted = [pin['name'] for pin in order]
        for name in sorted(set(wanted) - set(names)):
            where = [other for other in EDGES if name in [entry[1] for entry in on_edge[other]]]
            report.fail(f'{edge} edge: {name} of the pin order is ' + (f'on the {where[0]} edge' if where else 'not in the LEF'))
        for name in sorted(set(names) - set(wanted)):
            report.fail(f'{edge} edge: {name} is not in the pin order of this edge')
        if set(names) == set(wanted):
            for place, (name, pin) in enumerate(zip(names, order), 1):
                if name != pin['name']:
                    report.fail(f'{edge} edge: place {place} holds {name}, the pin order has {pin["name"]}')
                    break
        layers = {name: pin_layers for _, name, pin_layers in placed}
        for pin in order:
            if pin['name'] in layers and layers[pin['name']] != {pin['layer']}:
                report.fail(f'{pin["name"]} is on {", ".join(sorted(layers[pin["name"]]))}, the pin order has {pin["layer"]}')
        report.note(f'{edge} edge: {len(names)} pins in the LEF, {len(wanted)} in {pin_files[edge]}')
    for name in sorted(set(signals) - listed):
        report.fail(f'LEF: {name} is in no pin order')


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_abstract(report, lef):
    supplies = {name: pin for name, pin in lef['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    for use in ('POWER', 'GROUND'):
        if use not in [pin['use'] for pin in supplies.values()]:
            report.fail(f'LEF: no {use.lower()} pin')
    for name, pin in sorted(supplies.items()):
        counts = []
        for layer in SUPPLY_LAYERS:
            shapes = [rect for shape_layer, rect in pin['shapes'] if shape_layer == layer]
            if not shapes:
                report.fail(f'{name} has no pin shape on {layer}')
            counts.append(f'{len(shapes)} on {layer}')
            for rect in shapes:
                if any(overlaps(rect, cover) for cover in lef['obstructions'].get(layer, [])):
                    report.fail(f'{name} pin shape on {layer} at {rect} lies under an obstruction')
                    break
        report.note(f'supply {name} ({pin["use"].lower()}): {", ".join(counts)}')
    whole = (0.0, 0.0, lef['width'], lef['height'])
    for layer in COVERED_LAYERS:
        covers = lef['obstructions'].get(layer, [])
        if whole not in covers:
            report.fail(f'LEF: {layer} is not covered by an obstruction over the whole block')
    report.note(f'obstructions on {", ".join(sorted(lef["obstructions"]))}')


def check_ports(report, source, ports, buses, signals, lef_bus_widths):
    for name, pin in sorted(signals.items()):
        if name not in ports:
            report.fail(f'{source}: LEF pin {name} is missing')
        elif ports[name] != pin['direction']:
            report.fail(f'{source}: {name} is an {ports[name]}, the LEF has an {pin["direction"]}')
    for name in sorted(set(ports) - set(signals)):
        report.fail(f'{source}: {name} is not a LEF pin')
    for base, width in sorted(lef_bus_widths.items()):
        if base not in buses:
            report.fail(f'{source}: {base} is not a bus')
        elif buses[base] != width:
            high, low = buses[base]
            report.fail(f'{source}: {base} is {high - low + 1} bits wide, the LEF has {width[0] - width[1] + 1}')
    for base in sorted(set(buses) - set(lef_bus_widths)):
        report.fail(f'{source}: bus {base} is not in the LEF')


def check_netlist(report, path, source, lef, supplies_wanted):
    declared = read_netlist(path, lef['name'])
    signals = lef_signals(lef)
    supplies = {name for name, pin in lef['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    ports, buses = {}, {}
    for name, (direction, width) in declared.items():
        if name in supplies:
            if direction != 'inout':
                report.fail(f'{source}: supply {name} is an {direction}')
            continue
        if width is None:
            ports[name] = direction
        else:
            buses[name] = width
            for bit in range(width[1], width[0] + 1):
                ports[f'{name}[{bit}]'] = direction
    check_ports(report, source, ports, buses, signals, lef_buses(report, signals))
    if supplies_wanted:
        for name in sorted(supplies - set(declared)):
            report.fail(f'{source}: supply {name} is missing')
    report.note(f'{source}: {len(ports)} port bits in {path}')


def check_liberty(report, corner, path, lef):
    pins, buses = liberty_cell(path, lef['name'])
    signals = lef_signals(lef)
    supplies = {name for name, pin in lef['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    ports = {name: pin.attributes.get('direction') for name, pin in pins.items() if name not in supplies}
    widths = {name: (high, low) for name, (high, low, _) in buses.items()}
    source = f'{corner} model'
    check_ports(report, source, ports, widths, signals, lef_buses(report, signals))
    arcs = liberty_arcs(path, pins)
    clocks = sorted(name for name, pin in pins.items() if pin.attributes.get('clock') == 'true')
    untimed = []
    for name, direction in sorted(ports.items()):
        kinds = {kind for (pin, _, kind, _) in arcs if pin == name}
        if direction == 'output' and not kinds & {'rising_edge', 'falling_edge'}:
            report.fail(f'{source}: output {name} has no clock-to-output arc')
        if direction == 'input' and name not in clocks and not {'setup_rising', 'hold_rising'} <= kinds:
            untimed.append(name)
    related = sorted({arc[1] for arc in arcs if arc[1]})
    if related != clocks:
        report.fail(f'{source}: arcs are related to {", ".join(related) or "no pin"}, the clocks are {", ".join(clocks)}')
    report.note(f'{source}: {len(ports)} port bits, {len(arcs)} tables against {", ".join(related)}')
    if untimed:
        report.note(f'{source}: inputs without both setup and hold: {len(untimed)} ({", ".join(untimed[:8])}{" ..." if len(untimed) > 8 else ""})')
    return arcs


def compare_corners(report, slow, fast):
    slow_arcs, fast_arcs = slow[1], fast[1]
    if set(slow_arcs) != set(fast_arcs):
        only = sorted(set(slow_arcs) ^ set(fast_arcs))
        report.fail(f'{slow[0]} and {fast[0]} have different arcs, {len(only)} in one only, first {" ".join(only[0])}')
        return

    # The clock insertion enters the setup and hold of an input with opposite
    # signs and grows at the slow corner, so setup is compared with the
    # latest insertion added and hold with its setup added.
    def insertion(arcs, clock):
        key = (clock, '', 'max_clock_tree_path', 'cell_rise')
        if key not in arcs:
            raise ViewError(f'no max_clock_tree_path on clock {clock}')
        return arcs[key][0]

    def measure(arcs, key):
        pin, related, kind, table = key
        values = arcs[key]
        if kind.startswith('setup_'):
            return [value + insertion(arcs, related) for value in values]
        if kind.startswith('hold_'):
            setup = (pin, related, 'setup_' + kind[len('hold_'):], table)
            if setup not in arcs:
                raise ViewError(f'{pin} {kind} {table} has no setup arc to compare with')
            return [value + other for value, other in zip(values, arcs[setup])]
        if kind in ('rising_edge', 'falling_edge', 'combinational', 'min_clock_tree_path', 'max_clock_tree_path'):
            return values
        raise ViewError(f'{pin} has timing type {kind}, which has no rule')

    counts = {}
    worse = []
    for key in sorted(slow_arcs):
        slow_values, fast_values = measure(slow_arcs, key), measure(fast_arcs, key)
        if len(slow_values) != len(fast_values):
            report.fail(f'{" ".join(key)} has {len(slow_values)} values at {slow[0]}, {len(fast_values)} at {fast[0]}')
            continue
        counts[key[2]] = counts.get(key[2], 0) + 1
        margin = min(first - second for first, second in zip(slow_values, fast_values))
        if margin <= 0:
            worse.append((margin, key))
    if worse:
        margin, key = min(worse)
        report.fail(f'{slow[0]} is not slower than {fast[0]} on {len(worse)} of {len(slow_arcs)} tables, '
                    f'worst {" ".join(part for part in key if part)} ({slow[0]} - {fast[0]} = {margin:.3f})')
    summary = ', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))
    report.note(f'{slow[0]} against {fast[0]}: {summary}')


def pairs(values, option):
    found = {}
    for value in values or []:
        key, separator, path = value.partition('=')
        if not separator:
            sys.exit(f'check_views: {option} {value} is not name=path')
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--pg-netlist', required=True)
    parser.add_argument('--liberty', action='append', help='corner=path')
    parser.add_argument('--pins', action='append', help='edge=path')
    parser.add_argument('--order', default='ss,tt,ff', help='corners from slow to fast')
    args = parser.parse_args()
    libraries = pairs(args.liberty, '--liberty')
    pin_files = pairs(args.pins, '--pins')

    report = Report()
    try:
        report.note(f'reading {args.lef}')
        lef = read_lef(args.lef)
        report.note(f'{lef["name"]} is {lef["width"]} x {lef["height"]} um with {len(lef["pins"])} pins')
        check_abstract(report, lef)
        check_edges(report, lef, pin_files)

        report.note(f'reading {args.netlist} and {args.pg_netlist}')
        check_netlist(report, args.netlist, 'netlist', lef, False)
        check_netlist(report, args.pg_netlist, 'netlist with supplies', lef, True)

        arcs = {}
        for corner, path in libraries.items():
            report.note(f'reading {path}')
            arcs[corner] = check_liberty(report, corner, path, lef)
        # compare each model with the next faster one
        order = args.order.split(',')
        for corner in (order[0], order[-1]):
            if corner not in arcs:
                report.fail(f'no {corner} model to compare')
        given = [corner for corner in order if corner in arcs]
        for slow, fast in zip(given, given[1:]):
            compare_corners(report, (slow, arcs[slow]), (fast, arcs[fast]))
    except ViewError as error:
        report.fail(str(error))

    if report.failures:
        print(f'check_views: failures: {report.failures}')
        sys.exit(1)
    print('check_views: the views agree')


if __name__ == '__main__':
    main()
