#!/usr/bin/env python3
"""Per-layer wire RC of the global-route estimate, fitted to a routed design's own extraction."""
import argparse
import itertools
import math
import os
import re
import sys

import numpy

CAPACITANCE_UNITS = {'FF': 1.0, 'PF': 1e3, 'NF': 1e6, 'UF': 1e9}
RESISTANCE_UNITS = {'OHM': 1.0, 'KOHM': 1e3, 'MOHM': 1e6}
LENGTH_BINS = (10.0, 20.0, 50.0, 100.0, 200.0, math.inf)


class InputError(Exception):
    pass


def unescape(name):
    return name.replace('\\', '')


def read_dump(path):
    header = {'layers': {}}
    nets = {}
    columns = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '#':
                key = fields[1]
                if key == 'layer':
                    header['layers'][fields[2]] = (float(fields[4]), float(fields[6]))
                elif key == 'user_units':
                    header['ohm_per_unit'] = float(fields[3])
                    header['ff_per_unit'] = float(fields[5])
                elif key == 'routing_layers':
                    header['routing_layers'] = fields[2:4]
                else:
                    header[key] = ' '.join(fields[2:])
                continue
            if columns is None:
                columns = fields
                continue
            if len(fields) != len(columns):
                raise InputError(f'{path}:{number}: {len(fields)} fields, the heading has {len(columns)}')
            record = dict(zip(columns, fields))
            if record['net'] in nets:
                raise InputError(f'{path}:{number}: net {record["net"]} twice')
            for key in columns[2:]:
                record[key] = None if record[key] == '-' else float(record[key])
            nets[record['net']] = record
    for key in ('database', 'ohm_per_unit', 'routing_layers'):
        if key not in header:
            raise InputError(f'{path}: no "{key}" line in the header')
    if columns is None:
        raise InputError(f'{path}: no heading line')
    return header, nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every *D_NET."""
    units = {}
    names = {}
    nets = {}
    section = None
    net = None
    coupling = 0.0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split('//', 1)[0]
            fields = text.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if re.fullmatch(r'\*[A-Z_]+', key):
                    section = key[1:]
                    if section in ('C_UNIT', 'R_UNIT'):
                        table = CAPACITANCE_UNITS if section == 'C_UNIT' else RESISTANCE_UNITS
                        units[section] = float(fields[1]) * table[fields[2].upper()]
                    elif section == 'D_NET':
                        name = unescape(names.get(fields[1], fields[1]))
                        if name in nets:
                            raise InputError(f'{path}:{number}: net {name} twice')
                        net = nets[name] = {'c': float(fields[2]) * units['C_UNIT'], 'r': 0.0,
                                            'cap_sum': 0.0, 'resistors': 0}
                    elif section == 'END':
                        net = None
                    elif section == 'R_NET':
                        raise InputError(f'{path}:{number}: reduced nets (*R_NET) are not read')
                    elif section not in ('SPEF', 'DESIGN', 'DATE', 'VENDOR', 'PROGRAM', 'VERSION',
                                         'DESIGN_FLOW', 'DIVIDER', 'DELIMITER', 'BUS_DELIMITER',
                                         'T_UNIT', 'L_UNIT', 'NAME_MAP', 'PORTS', 'POWER_NETS',
                                         'GROUND_NETS', 'CONN', 'CAP', 'RES', 'P', 'I'):
                        raise InputError(f'{path}:{number}: unknown keyword {key}')
                    continue
                if section == 'NAME_MAP' and len(fields) == 2 and key.startswith('*'):
                    names[key] = fields[1]
                elif section == 'PORTS' and len(fields) >= 2:
                    pass
                elif section == 'CONN' and key in ('*P', '*I'):
                    pass
                elif section == 'CAP' and net is not None and len(fields) in (3, 4):
                    value = float(fields[-1]) * units['C_UNIT']
                    net['cap_sum'] += value
                    if len(fields) == 4:
                        coupling += value
                elif section == 'RES' and net is not None and len(fields) == 4:
                    net['r'] += float(fields[3]) * units['R_UNIT']
                    net['resistors'] += 1
                else:
                    raise InputError(f'{path}:{number}: unparsed line: {line.rstrip()}')
            except (ValueError, IndexError) as error:
                raise InputError(f'{path}:{number}: unparsed line ({error}): {line.rstrip()}')
            except KeyError as error:
                raise InputError(f'{path}:{number}: unknown or missing unit {error}: {line.rstrip()}')
    if not nets:
        raise InputError(f'{path}: no *D_NET')
    return nets, coupling


def nonnegative_least_squares(matrix, target):
    """Exact for a few variables: the best of the unconstrained solutions on every support."""
    gram = matrix.T @ matrix
    moment = matrix.T @ target
    count = matrix.shape[1]
    best = numpy.zeros(count)
    best_cost = 0.0
    for size in range(1, count + 1):
        for support in itertools.combinations(range(count), size):
            index = list(support)
            solution, *_ = numpy.linalg.lstsq(gram[numpy.ix_(index, index)], moment[index], rcond=None)
            if numpy.any(solution < 0):
                continue
            candidate = numpy.zeros(count)
            candidate[index] = solution
            cost = candidate @ gram @ candidate - 2 * moment @ candidate
            if cost < best_cost:
                best, best_cost = candidate, cost
    return best


def spread(values):
    return numpy.percentile(values, [50, 5, 95])


def spread_text(values):
    median, low, high = spread(values)
    return f'{median:6.3f} {low:6.3f} {high:6.3f}'


def fail(message):
    print(f'rc_fit: FAIL, {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dump', help='rc_dump.tcl output on the routed database')
    parser.add_argument('spef', help="the same database's extraction")
    parser.add_argument('--tcl', required=True, help='set_layer_rc lines to write')
    parser.add_argument('--report', required=True)
    parser.add_argument('--after', help='rc_dump.tcl output again, with the written Tcl sourced')
    parser.add_argument('--min-length', type=float, default=10.0,
                        help='shortest route in um of a net that the fit and the spread count')
    parser.add_argument('--allow-missing', type=int, default=10,
                        help='nets of the SPEF without a database net, and routed nets without parasitics')
    args = parser.parse_args()
    args.spef = os.path.abspath(args.spef)

    try:
        header, dump = read_dump(args.dump)
        extracted, coupling = read_spef(args.spef)
        after = read_dump(args.after) if args.after else None
    except OSError as error:
        fail(f'cannot read {error.filename}: {error.strerror}')
    except InputError as error:
        fail(str(error))

    # Nets on both sides
    unknown = sorted(set(extracted) - set(dump))
    routed = {name: net for name, net in dump.items() if net['pins'] >= 2 and net['guides'] > 0}
    unguided = [name for name, net in dump.items() if net['pins'] >= 2 and net['guides'] == 0]
    unextracted = sorted(set(routed) - set(extracted))
    unestimated = sorted(name for name, net in routed.items() if net['wire_c_ff'] is None)
    problems = []
    for label, names in (('nets of the SPEF that the database lacks', unknown),
                         ('routed nets without extracted parasitics', unextracted),
                         ('routed nets without an estimate', unestimated)):
        if len(names) > args.allow_missing:
            problems.append(f'{len(names)} {label} (at most {args.allow_missing}), '
                            f'for example {" ".join(names[:5])}')
    unbalanced = sorted(name for name, net in extracted.items()
                        if abs(net['c'] - net['cap_sum']) > 1e-3 * max(net['c'], 1e-3))
    if len(unbalanced) > args.allow_missing:
        problems.append(f'{len(unbalanced)} nets whose *D_NET total is not the sum of their *CAP lines, '
                        f'for example {" ".join(unbalanced[:5])}')
    if problems:
        fail('; '.join(problems))

    # Layers: the level's routing layers with route length are fitted, the
    # rest (M1 pin access) stay as they are
    layers = list(header['layers'])
    low, high = (layers.index(name) for name in header['routing_layers'])
    names = sorted(set(routed) & set(extracted) - set(unestimated))
    lengths = numpy.array([[dump[name][layer] for layer in layers] for name in names])
    total_length = lengths.sum(axis=1)
    fitted = [index for index in range(low, high + 1) if lengths[:, index].sum() > 0]
    present = numpy.array([header['layers'][layer] for layer in layers])
    estimate = {'c': numpy.array([dump[name]['wire_c_ff'] for name in names]),
                'r': numpy.array([dump[name]['wire_r_ohm'] for name in names])}
    extraction = {'c': numpy.array([extracted[name]['c'] for name in names]),
                  'r': numpy.array([extracted[name]['r'] for name in names])}
    chosen = (total_length >= args.min_length) & (estimate['c'] > 0) & (estimate['r'] > 0) \
        & (extraction['c'] > 0) & (extraction['r'] > 0)
    if not fitted:
        fail(f'no route length on {header["routing_layers"][0]} to {header["routing_layers"][1]}')
    if chosen.sum() < 20 * len(fitted):
        fail(f'{chosen.sum()} nets of {args.min_length:g} um or more, too few to fit {len(fitted)} layers')

    # The estimate is length times layer value plus what the layer values do
    # not touch (the routes' vias, one V1 at each pin, M1), and the fit keeps
    # that part. Each net's error counts relative to its present estimate. Scaling
    # by the extraction instead pulls the fit low on short nets, whose
    # extraction scatters most.
    values = {}
    predicted = {}
    for quantity, column in (('r', 0), ('c', 1)):
        offset = estimate[quantity] - lengths[:, fitted] @ present[fitted, column]
        weight = 1.0 / estimate[quantity][chosen]
        matrix = lengths[chosen][:, fitted] * weight[:, None]
        target = (extraction[quantity][chosen] - offset[chosen]) * weight
        values[quantity] = nonnegative_least_squares(matrix, target)
        predicted[quantity] = offset + lengths[:, fitted] @ values[quantity]
    reproduced = numpy.abs(estimate['c'] - lengths @ present[:, 1]) <= 0.01 * estimate['c']
    clock = numpy.array([dump[name]['type'] == 'clock' for name in names])

    # Report
    lines = [f'Wire RC fit of {header["database"]}',
             f'against {args.spef}',
             f'layer RC in force: {header.get("layer_rc", "?")}',
             '',
             f'nets: {len(dump)} in the database, {len(routed)} routed with two pins or more, '
             f'{len(extracted)} in the SPEF, {len(names)} on both sides, '
             f'{chosen.sum()} of {args.min_length:g} um or more fitted',
             f'missing: {len(unknown)} SPEF nets not in the database, {len(unextracted)} routed nets '
             f'not in the SPEF, {len(unestimated)} without an estimate (at most {args.allow_missing} each)',
             f'coupling capacitance: {100 * coupling / sum(net["c"] for net in extracted.values()):.1f} % '
             f'of the extracted total, counted as wire capacitance',
             f'left out: {len(unguided)} nets of two pins or more without guides',
             f'present layer values times route lengths reproduce the estimate\'s C within 1 % on '
             f'{reproduced[~clock].sum()} of {(~clock).sum()} signal nets and {reproduced[clock].sum()} of '
             f'{clock.sum()} clock nets', '',
             'Layer   R ohm/um present  fitted  ratio    C fF/um present  fitted  ratio']
    for position, index in enumerate(fitted):
        r_present, c_present = present[index]
        r_fitted, c_fitted = values['r'][position], values['c'][position]
        lines.append(f'{layers[index]:6s} {r_present:16.3f} {r_fitted:7.3f} {r_fitted / r_present:6.3f}'
                     f' {c_present:16.4f} {c_fitted:7.4f} {c_fitted / c_present:6.3f}')
    lines += ['', f'Extracted over estimated, nets of {args.min_length:g} um or more '
              '(median, 5th and 95th percentile)',
              'Route um     nets   C before             C after              R before             R after']
    ratios = {quantity: (extraction[quantity] / estimate[quantity], extraction[quantity] / predicted[quantity])
              for quantity in ('c', 'r')}
    if after:
        re_estimate = {quantity: numpy.array([after[1].get(name, {}).get(column) or math.nan for name in names])
                       for quantity, column in (('c', 'wire_c_ff'), ('r', 'wire_r_ohm'))}
    bins = [(args.min_length, math.inf)] + list(zip(LENGTH_BINS[:-1], LENGTH_BINS[1:]))
    for start, end in bins:
        rows = chosen & (total_length >= start) & (total_length < end)
        if not rows.any():
            continue
        label = f'{start:g}+' if end == math.inf else f'{start:g}-{end:g}'
        lines.append(f'{label:10s} {rows.sum():6d}   ' + '  '.join(
            spread_text(ratios[quantity][stage][rows]) for quantity in ('c', 'r') for stage in (0, 1)))
    lines += ['', '"after" is the fitted values applied to each net\'s route lengths.']

    if after:
        after_header = after[0]
        for position, index in enumerate(fitted):
            r_applied, c_applied = after_header['layers'][layers[index]]
            if (abs(r_applied / values['r'][position] - 1) > 1e-3
                    or abs(c_applied / values['c'][position] - 1) > 1e-3):
                fail(f'{args.after} was estimated with {layers[index]} at {r_applied} ohm/um and '
                     f'{c_applied} fF/um, not the fitted values')
        rows = chosen & numpy.isfinite(re_estimate['c']) & numpy.isfinite(re_estimate['r'])
        lines += [f'OpenROAD\'s own estimate with the written Tcl sourced ({args.after}):',
                  f'  C {spread_text(extraction["c"][rows] / re_estimate["c"][rows])}'
                  f'   R {spread_text(extraction["r"][rows] / re_estimate["r"][rows])}'
                  f'   ({rows.sum()} nets)']
        for quantity in ('c', 'r'):
            deviation = numpy.abs(re_estimate[quantity][rows] / predicted[quantity][rows] - 1)
            lines.append(f'  {quantity.upper()} differs from the fit\'s prediction by at most '
                         f'{100 * deviation.max():.2f} %')

    # Worst nets: the ten that the fitted estimate undershoots most (these
    # slew more when routed) and the ten that it overshoots most
    log_c = numpy.log(ratios['c'][1])
    log_r = numpy.log(ratios['r'][1])
    error = numpy.where(numpy.abs(log_c) >= numpy.abs(log_r), log_c, log_r)
    candidates = numpy.flatnonzero(chosen)
    order = candidates[numpy.argsort(-error[candidates])]
    for title, rows in (('undershoots', order[:10]), ('overshoots', order[::-1][:10])):
        lines += ['', f'Nets of {args.min_length:g} um or more that the fitted estimate {title} most',
                  'Net                                        route um  C est  C ext before after'
                  '    R est   R ext before after  layers (um)']
        for row in rows:
            route = ' '.join(f'{layers[index]}:{lengths[row, index]:.0f}'
                             for index in range(len(layers)) if lengths[row, index] >= 0.5)
            lines.append(f'{names[row][:42]:42s} {total_length[row]:8.1f} {estimate["c"][row]:6.2f}'
                         f' {extraction["c"][row]:6.2f} {ratios["c"][0][row]:6.3f} {ratios["c"][1][row]:5.3f}'
                         f' {estimate["r"][row]:8.1f} {extraction["r"][row]:7.1f} {ratios["r"][0][row]:6.3f}'
                         f' {ratios["r"][1][row]:5.3f}  {route}')
    report = '\n'.join(lines) + '\n'
    with open(args.report, 'w') as stream:
        stream.write(report)
    print(report, end='')

    # Layer RC in set_layer_rc's units
    with open(args.tcl, 'w') as stream:
        stream.write(f'# Generated by scripts/rc_fit.py from {header["database"]} and {args.spef}\n')
        for position, index in enumerate(fitted):
            stream.write(f'set_layer_rc -layer {layers[index]}'
                         f' -resistance {values["r"][position] / header["ohm_per_unit"]:.5e}'
                         f' -capacitance {values["c"][position] / header["ff_per_unit"]:.5e}\n')


if __name__ == '__main__':
    main()
