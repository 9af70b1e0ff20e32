# ECO targets

import argparse
import collections
import fnmatch
import re
import sys


class DefError(Exception):
    pass


# Split a DEF section into statements of tokens
def statements(text, section, path):
    match = re.search(rf'^{section} (\d+) ;\s*$(.*?)^END {section}\s*$', text, re.M | re.S)
    if not match:
        raise DefError(f'{path} has no {section} section')
    found = []
    current = []
    for token in match.group(2).split():
        if token == ';':
            found.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise DefError(f'{path}: the {section} section ends inside a statement')
    if len(found) != int(match.group(1)):
        raise DefError(f'{path} declares {match.group(1)} {section} and holds {len(found)}')
    for statement in found:
        if statement[0] != '-' or len(statement) < 2:
            raise DefError(f'{path}: a {section} statement starts with {" ".join(statement[:3])}')
    return found


# Read a point, filling a '*' from the previous one
def point(tokens, index, previous, path):
    if tokens[index] != '(':
        raise DefError(f'{path}: expected a point at {" ".join(tokens[index:index + 4])}')
    end = tokens.index(')', index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f'{path}: the point {" ".join(tokens[index:end + 1])} is not read')
    coordinates = []
    for axis, value in enumerate(values):
        if value == '*':
            if previous is None or axis > 1:
                raise DefError(f'{path}: a point repeats a coordinate that was never given')
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    return tuple(coordinates), end + 1


def read_vias(text, path):
    definitions = {}
    if not re.search(r'^VIAS \d+ ;', text, re.M):
        return definitions
    for statement in statements(text, 'VIAS', path):
        name = statement[1]
        body = ' '.join(statement[2:])
        layers = re.search(r'\+ LAYERS \S+ (\S+) \S+', body)
        if layers:
            cut = layers.group(1)
            shape = body
        else:
            rects = re.findall(r'\+ RECT (\S+) (\( \S+ \S+ \) \( \S+ \S+ \))', body)
            if not rects:
                raise DefError(f'{path}: via {name} has neither LAYERS nor RECT')
            cuts = sorted({layer for layer, _ in rects if layer.startswith('V')})
            cut = '+'.join(cuts) or 'no cut'
            shape = ' '.join(sorted(f'{layer} {box}' for layer, box in rects))
        definitions[name] = (cut, shape)
    return definitions


# Break each supply net's wiring into wire pieces and vias, keyed by layer
def read_supply(text, vias, path):
    nets = {}
    for statement in statements(text, 'SPECIALNETS', path):
        name = statement[1]
        shapes = collections.Counter()
        index = 2
        layer = None
        while index < len(statement):
            token = statement[index]
            if token == '(' and layer is None:
                index = statement.index(')', index) + 1
                continue
            if token == '+' and statement[index + 1] in ('ROUTED', 'FIXED', 'COVER'):
                index += 2
            elif token == 'NEW':
                index += 1
            elif token == '+' and statement[index + 1] == 'RECT':
                layer_name = statement[index + 2]
                first, index = point(statement, index + 3, None, path)
                second, index = point(statement, index, first, path)
                shapes[(layer_name, 'rect', first, second)] += 1
                continue
            elif token == '+' and statement[index + 1] == 'POLYGON':
                layer_name = statement[index + 2]
                index += 3
                corners = []
                while index < len(statement) and statement[index] == '(':
                    corner, index = point(statement, index, corners[-1] if corners else None, path)
                    corners.append(corner)
                shapes[(layer_name, 'polygon', tuple(corners))] += 1
                continue
            elif token == '+' and statement[index + 1] in ('USE', 'SOURCE', 'WEIGHT', 'PATTERN'):
                index += 3
                continue
            else:
                raise DefError(f'{path}: {name}: "{" ".join(statement[index:index + 6])}" is not read')

            # Read one path: layer, width, options, then points and vias
            layer = statement[index]
            width = int(statement[index + 1])
            index += 2
            options = []
            while index < len(statement) and statement[index] == '+' and statement[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                options.append(f'{statement[index + 1]} {statement[index + 2]}')
                index += 3
            options = ' '.join(options)
            previous = None
            while index < len(statement) and statement[index] not in ('NEW', '+'):
                if statement[index] == '(':
                    current, index = point(statement, index, previous, path)
                    if previous is not None:
                        ends = tuple(sorted((previous, current)))
                        shapes[(layer, 'wire', width, options, ends)] += 1
                    previous = current
                    continue
                via = statement[index]
                index += 1
                if previous is None:
                    raise DefError(f'{path}: {name}: via {via} has no point')
                orient = 'N'
                if index < len(statement) and statement[index] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    orient = statement[index]
                    index += 1
                array = ''
                if index < len(statement) and statement[index] == 'DO':
                    array = ' '.join(statement[index:index + 7])
                    index += 7
                cut, shape = vias.get(via, (f'via {via}', via))
                shapes[(cut, 'via', shape, previous, orient, array, options)] += 1
            layer = None
        nets[name] = shapes
    return nets


def read_pins(text, path):
    pins = {}
    for statement in statements(text, 'PINS', path):
        name = statement[1]
        parts = re.split(r'\+ PORT\b', ' '.join(statement[2:]))
        port = {'net': '', 'direction': '', 'use': '', 'special': False}
        for keyword, value in re.findall(r'\+ (\S+)(?: (\S+))?', parts[0]):
            if keyword == 'SPECIAL':
                port['special'] = True
            elif keyword.lower() in port:
                port[keyword.lower()] = value
            elif keyword not in ('LAYER', 'POLYGON', 'VIA', 'PLACED', 'FIXED', 'COVER', 'MASK'):
                raise DefError(f'{path}: pin {name} has "+ {keyword}", which is not read')
        shapes = []
        for part in parts:
            for keyword in re.findall(r'\+ (\S+)', part):
                if keyword not in ('NET', 'SPECIAL', 'DIRECTION', 'USE', 'LAYER', 'POLYGON', 'VIA', 'MASK',
                                   'SPACING', 'DESIGNRULEWIDTH', 'PLACED', 'FIXED', 'COVER'):
                    raise DefError(f'{path}: pin {name} has "+ {keyword}", which is not read')
            boxes = re.findall(r'\+ (?:LAYER|POLYGON|VIA) [^+]*(?:\+ (?:MASK|SPACING|DESIGNRULEWIDTH) [^+]*)*', part)
            places = re.findall(r'\+ (?:PLACED|FIXED|COVER) \( \S+ \S+ \) \S+', part)
            if boxes or places:
                shapes.append((tuple(sorted(box.strip() for box in boxes)), tuple(places)))
        pins[name] = (port, sorted(shapes))
    return pins


def read_components(text, path):
    components = {}
    for statement in statements(text, 'COMPONENTS', path):
        name, master = statement[1], statement[2]
        words = ' '.join(statement[3:])
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', words)
        if place:
            components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        elif '+ UNPLACED' in words or '+' not in words:
            components[name] = (master, 'UNPLACED', None, None, None)
        else:
            raise DefError(f'{path}: the placement of {name} is not read')
    return components


def layer_order(name):
    number = re.search(r'\d+', name)
    return (int(number.group()) if number else 99, name)


def read_def(path):
    print(f'check_eco: reading {path}')
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f'{path} cannot be read: {error.strerror}')
    die = re.search(r'^DIEAREA .*;$', text, re.M)
    if not die:
        raise DefError(f'{path} has no DIEAREA')
    vias = read_vias(text, path)
    layout = {
        'components': read_components(text, path),
        'pins': read_pins(text, path),
        'supply': read_supply(text, vias, path),
    }
    print(f'      {len(layout["components"])} components, {len(layout["pins"])} pins, '
          f'{len(layout["supply"])} supply nets')
    return layout


def read_banned(path):
    print(f'check_eco: reading {path}')
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DefError(f'{path} cannot be read: {error.strerror}')
    names = []
    for number, line in enumerate(lines, start=1):
        # Take the first column, the cell name, and leave its reasons
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if not re.fullmatch(r'[A-Za-z0-9_*?\[\]]+', words[0]):
            raise DefError(f'line {number} of {path} does not begin with a cell name: {line}')
        names.append(words[0])
    if not names:
        raise DefError(f'{path} lists no cell')
    print(f'      {len(names)} banned cells')
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', help='DEF before the ECO; without it only the banned cells are judged')
    parser.add_argument('--final', required=True, help="DEF of the ECO's result")
    parser.add_argument('--banned', required=True, help='banned cells, one a line')
    parser.add_argument('--macros', default='fakeram*', help='pattern of the macro masters')
    arguments = parser.parse_args()
    targets = 5 if arguments.start else 1

    # Read both layouts and the ban
    try:
        banned = read_banned(arguments.banned)
        start = read_def(arguments.start) if arguments.start else None
        final = read_def(arguments.final)
    except (DefError, ValueError, IndexError) as error:
        print(f'FAIL: read: {error}')
        print('check_eco: FAIL, no target was judged')
        print(f'0 passed, {targets} failed')
        return 2

    results = []

    def report(passed, text, details=()):
        results.append(passed)
        print(f'{"ok:  " if passed else "FAIL:"} {text}')
        for line in list(details)[:20]:
            print(f'      {line}')
        if len(details) > 20:
            print(f'      and {len(details) - 20} more')

    def is_banned(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in banned)

    # Count banned instances in both netlists
    print('-- banned cells')
    final_banned = sorted(name for name, fields in final['components'].items() if is_banned(fields[0]))
    masters = collections.Counter(final['components'][name][0] for name in final_banned)
    if start:
        start_banned = [name for name, fields in start['components'].items() if is_banned(fields[0])]
        print(f'      the start holds {len(start_banned)} banned instances')
    if final_banned:
        listed = ', '.join(f'{master} {count}' for master, count in sorted(masters.items()))
        report(False, f'banned instances: {len(final_banned)} ({listed})',
               [f'{name} is {final["components"][name][0]}' for name in final_banned])
    else:
        report(True, f'banned instances: none among {len(final["components"])} components')

    # A closure of its own has no start to compare with
    if not start:
        failed = results.count(False)
        print(f'check_eco: {"PASS" if not failed else "FAIL, the banned cells target missed"}, banned cells only')
        print(f'{results.count(True)} passed, {failed} failed')
        return 1 if failed else 0

    # Compare each macro's master, place and orientation
    print('-- macros')
    start_macros = {name: fields for name, fields in start['components'].items()
                    if fnmatch.fnmatchcase(fields[0], arguments.macros)}
    final_macros = {name: fields for name, fields in final['components'].items()
                    if fnmatch.fnmatchcase(fields[0], arguments.macros)}
    problems = []
    if not start_macros:
        problems.append(f'the start holds no macro of {arguments.macros}')
    for name, fields in sorted(start_macros.items()):
        if name not in final_macros:
            problems.append(f'{name} ({fields[0]}) is missing')
        elif final_macros[name][0] != fields[0]:
            problems.append(f'{name} changed from {fields[0]} to {final_macros[name][0]}')
        elif final_macros[name] != fields:
            _, status, x, y, orient = final_macros[name]
            problems.append(f'{name} moved from {fields[1]} ({fields[2]} {fields[3]}) {fields[4]} '
                            f'to {status} ({x} {y}) {orient}')
    for name in sorted(set(final_macros) - set(start_macros)):
        problems.append(f'{name} ({final_macros[name][0]}) is new')
    if problems:
        report(False, f'macros: {len(problems)} of {len(start_macros)} differ from the start', problems)
    else:
        report(True, f'macros: {len(start_macros)} at their start places and orientations')

    # Compare the supply wiring layer by layer
    print('-- supply wiring')
    problems = []
    places = []
    shape_count = 0
    layers = set()
    if not start['supply']:
        problems.append('the start has no supply net')
    for net in sorted(set(start['supply']) | set(final['supply'])):
        if net not in final['supply']:
            problems.append(f'supply net {net} is missing')
            continue
        if net not in start['supply']:
            problems.append(f'supply net {net} is new')
            continue
        before, after = start['supply'][net], final['supply'][net]
        shape_count += sum(before.values())
        by_layer = collections.defaultdict(lambda: [0, 0, 0])
        for shape, count in before.items():
            by_layer[shape[0]][0] += count
        for shape, count in (before - after).items():
            by_layer[shape[0]][1] += count
        for shape, count in (after - before).items():
            by_layer[shape[0]][2] += count
        for layer, (total, missing, added) in sorted(by_layer.items()):
            layers.add(layer)
            if missing or added:
                places.append(f'{net} {layer}')
                problems.append(f'{net} on {layer}: {missing} of {total} start shapes missing, {added} added')
    if problems:
        named = ', '.join(places[:4]) + (f' and {len(places) - 4} more' if len(places) > 4 else '')
        report(False, f'supply wiring: differs from the start on {named or "its nets"}', problems)
    else:
        report(True, f'supply wiring: {shape_count} wires and vias of {len(start["supply"])} nets as in the start, '
               f'on {" ".join(sorted(layers, key=layer_order))}')

    # Compare ports and pin shapes
    print('-- ports and pins')
    names = sorted(set(start['pins']) | set(final['pins']))
    problems = []
    for name in names:
        if name not in final['pins']:
            problems.append(f'port {name} is missing')
        elif name not in start['pins']:
            problems.append(f'port {name} is new')
        elif final['pins'][name][0] != start['pins'][name][0]:
            before, after = start['pins'][name][0], final['pins'][name][0]
            changed = [key for key in before if before[key] != after[key]]
            problems.append(f'port {name} changed its {", ".join(changed)}')
    if problems:
        report(False, f'ports: {len(problems)} of {len(start["pins"])} differ from the start', problems)
    else:
        report(True, f'ports: {len(start["pins"])} with their nets, directions and uses as in the start')
    problems = [f'pin {name} changed its shapes or place' for name in names
                if name in start['pins'] and name in final['pins']
                and final['pins'][name][1] != start['pins'][name][1]]
    if not any(shapes for _, shapes in start['pins'].values()):
        problems.append('the start has no pin shape')
    if problems:
        report(False, f'pin shapes: {len(problems)} pins differ from the start', problems)
    else:
        shapes = sum(len(boxes) for _, pin_shapes in start['pins'].values() for boxes, _ in pin_shapes)
        report(True, f'pin shapes: {shapes} shapes of {len(start["pins"])} pins at their start places')

    # Sum up
    failed = results.count(False)
    print(f'check_eco: {"PASS" if not failed else f"FAIL, {failed} of {targets} targets missed"}')
    print(f'{results.count(True)} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
