#!/usr/bin/env python3
"""Scan shift through every chain of a placed or routed netlist."""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_netlist import CheckError, Design, read_liberty, read_netlists  # noqa: E402

SHIFT_PERIOD_NS = 40.0
EXTRA_CYCLES = 256
CHAIN_LINE = re.compile(r'^scan: chain (\d+) has (\d+) flops$')
SPARE_FLOP = re.compile(r'(^|/)spare_c\d\d_flop_\d+$')
HELD_PINS = ('D', 'SCD', 'SCE', 'RESET_B')
SCAN_PINS = ('SCD', 'SCE')


def chain_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f'cannot read the chain report {path}: {error}')
    counts = {}
    for line in lines:
        match = CHAIN_LINE.match(line.strip())
        if match:
            counts[int(match.group(1))] = int(match.group(2))
    if not counts:
        raise CheckError(f'{path} reports no chain')
    if sorted(counts) != list(range(len(counts))):
        raise CheckError(f'{path} reports chains {sorted(counts)}, not 0 to {len(counts) - 1}')
    return counts


def scan_ports(design, name):
    if name not in design.top.directions:
        raise CheckError(f'{design.top.name} has no port {name}')
    return list(reversed(design.top.bits(name)))


def chain_endpoints(design, net, scan_outputs):
    """Scan inputs and scan_out ports reached from a net through buffers and
    inverters, each with the number of inversions on the way."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for leaf, pin in design.loads.get(net, []):
            if leaf == '':
                if pin in scan_outputs:
                    found.append(('port', pin, inversions))
                continue
            cell = design.cell(leaf)
            kind = cell.kind()
            if kind in ('buffer', 'inverter'):
                output = design.leaves[leaf][1].get(cell.outputs()[0])
                if output is not None:
                    queue.append((output, inversions + (kind == 'inverter')))
            elif pin == 'SCD':
                found.append(('flop', leaf, inversions))
    return found


def clock_source(design, leaf, cache):
    """Clock port behind a flop's clock pin, and whether it arrives inverted."""
    cell = design.cell(leaf)
    if len(cell.clock_pins) != 1:
        raise CheckError(f'{leaf} ({cell.name}) has clock pins {sorted(cell.clock_pins)}')
    net = design.leaves[leaf][1].get(next(iter(cell.clock_pins)))
    if net is None:
        raise CheckError(f'clock pin of {leaf} is not connected')
    path = []
    inversions = 0
    while True:
        if net in cache:
            port, more = cache[net]
            result = (port, (inversions + more) % 2)
            break
        path.append((net, inversions))
        driver = design.drivers.get(net)
        if driver is None:
            raise CheckError(f'clock net {net} of {leaf} has no driver')
        source, pin = driver
        if source == '':
            result = (pin, inversions % 2)
            break
        source_cell = design.cell(source)
        kind = source_cell.kind()
        if kind in ('buffer', 'inverter'):
            inversions += kind == 'inverter'
            net = design.leaves[source][1][source_cell.inputs()[0]]
        elif kind == 'clock_gate':
            net = design.leaves[source][1][next(iter(source_cell.clock_pins))]
        else:
            raise CheckError(f'clock of {leaf} passes {source} ({source_cell.name}), which the check cannot follow')
        if len(path) > 200:
            raise CheckError(f'clock of {leaf} runs through more than 200 cells')
    for seen_net, seen_inversions in path:
        cache[seen_net] = (result[0], (result[1] - seen_inversions) % 2)
    return result


def trace_chains(design, scan_in, scan_out):
    inputs = scan_ports(design, scan_in)
    outputs = scan_ports(design, scan_out)
    if len(inputs) != len(outputs):
        raise CheckError(f'{len(inputs)} scan inputs against {len(outputs)} scan outputs')
    chains = []
    on_chain = set()
    for index, (start, end) in enumerate(zip(inputs, outputs)):
        flops = []
        net = start
        inversions = 0
        while True:
            found = chain_endpoints(design, net, set(outputs))
            where = flops[-1] if flops else start
            if not found:
                raise CheckError(f'chain {index} ends after {where}: no scan input or scan_out port follows')
            if len(found) > 1:
                names = ', '.join(entry[1] for entry in found[:4])
                raise CheckError(f'chain {index} branches after {where} to {names}')
            kind, name, more = found[0]
            inversions += more
            if kind == 'port':
                if name != end:
                    raise CheckError(f'chain {index} from {start} ends at {name}, not {end}')
                break
            if name in on_chain:
                raise CheckError(f'chain {index} reaches {name} a second time')
            on_chain.add(name)
            flops.append(name)
            net = design.leaves[name][1].get('Q')
            if net is None:
                raise CheckError(f'{name} has no Q output on the chain')
        chains.append({'index': index, 'scan_in': start, 'scan_out': end,
                       'flops': flops, 'inverted': inversions % 2})
    return chains, on_chain


def scan_flops(design):
    return sorted(name for name, (master, pins) in design.leaves.items()
                  if design.cells[master].kind() == 'sequential' and 'SCD' in pins)


def tied_low(design, net):
    if net == "1'b0":
        return True
    driver = design.drivers.get(net)
    if not driver or not driver[0]:
        return False
    cell = design.cell(driver[0])
    return cell.functions.get(driver[1], '').strip() == '0'


def spare_flops(design, faults, used=frozenset()):
    """Spare flops stand outside the chains by design, held in reset with
    their data, scan input and scan enable tied low. One that a metal change
    took into use (its name, or a partition's instance of it, in used) is a
    plain register there, with only its scan input and enable tied low. A
    block's name in used starts with */ and holds in each of its instances."""
    spares = set()
    taken = set()
    for name in scan_flops(design):
        if not SPARE_FLOP.search(name):
            continue
        pins = design.leaves[name][1]
        held = HELD_PINS
        if name in used or ('/' in name and '*/' + name.rsplit('/', 1)[-1] in used):
            held = SCAN_PINS
            taken.add(name)
        loose = [pin for pin in held if not tied_low(design, pins.get(pin))]
        if loose:
            faults.append(f'spare flop {name} has {", ".join(loose)} not tied low')
        spares.add(name)
    for name in sorted(used):
        if not any(flop == name or (name.startswith('*/') and flop.endswith(name[1:])) for flop in taken):
            faults.append(f'spare flop {name}, which the change uses, is not in the netlist')
    return spares, taken


def segments(flops):
    """Runs of consecutive flops by the instance that holds them."""
    runs = []
    for flop in flops:
        owner = flop.split('/')[0] if '/' in flop else ''
        if runs and runs[-1][0] == owner:
            runs[-1][1].append(flop)
        else:
            runs.append((owner, [flop]))
    return runs


def prepare(arguments):
    cells = read_liberty(arguments.liberty)
    modules = read_netlists(arguments.netlist)
    design = Design(modules, arguments.top, cells)
    chains, on_chain = trace_chains(design, arguments.scan_in, arguments.scan_out)
    expected = chain_report(arguments.chain_report)
    if len(expected) != len(chains):
        raise CheckError(f'the stitch reports {len(expected)} chains, the netlist has {len(chains)}')
    faults = []

    # Chains of the hardened blocks, traced in each block's own netlist
    blocks = {}
    for item in arguments.block_report:
        master, _, path = item.partition('=')
        block = Design(modules, master, cells)
        block_chains, _ = trace_chains(block, arguments.scan_in, arguments.scan_out)
        block_expected = chain_report(path)
        for chain in block_chains:
            if len(chain['flops']) != block_expected.get(chain['index'], -1):
                faults.append(f'{master} chain {chain["index"]} holds {len(chain["flops"])} flops, '
                              f'its stitch reported {block_expected.get(chain["index"])}')
        blocks[master] = block_chains
    instances = sorted(name for name, master in design.hierarchy.items() if master in blocks)
    for name, master in design.hierarchy.items():
        if '/' not in name and master not in blocks and any(
                leaf.startswith(name + '/') for leaf in design.leaves):
            raise CheckError(f'instance {name} of {master} holds cells, but no chain report was given for {master}')

    # Lengths, block order and clocks
    cache = {}
    for chain in chains:
        index = chain['index']
        runs = segments(chain['flops'])
        own = sum(len(flops) for owner, flops in runs if owner == '')
        through = [owner for owner, _ in runs if owner != '']
        inside = [name for name in instances
                  if index < len(blocks[design.hierarchy[name]])]
        total = expected[index] + sum(len(blocks[design.hierarchy[name]][index]['flops']) for name in inside)
        if len(chain['flops']) != total:
            faults.append(f'chain {index} holds {len(chain["flops"])} flops in the netlist, '
                          f'the stitch put {total} on it')
        if runs and runs[0][0] == '' and any(owner == '' for owner, _ in runs[1:]):
            faults.append(f'chain {index} leaves the top and comes back to it')
        if own != expected[index]:
            faults.append(f'chain {index} holds {own} flops of {design.top.name}, the stitch reported {expected[index]}')
        if through != inside:
            faults.append(f'chain {index} passes {through or "no block"}, expected {inside or "no block"}')
        for owner, flops in runs:
            if owner:
                local = [flop.split('/', 1)[1] for flop in flops]
                block_chain = blocks[design.hierarchy[owner]][index]['flops']
                if local != block_chain:
                    faults.append(f'chain {index} runs through {owner} other than that block\'s chain {index}')
        clocks = {}
        for flop in chain['flops']:
            clocks.setdefault(clock_source(design, flop, cache), []).append(flop)
        if len(clocks) != 1:
            listed = ', '.join(f'{port}{" inverted" if inverted else ""} ({len(flops)} flops, e.g. {flops[0]})'
                               for (port, inverted), flops in sorted(clocks.items()))
            faults.append(f'chain {index} mixes clocks: {listed}')
        chain['clocks'] = sorted({port for port, _ in clocks})
        chain['expected'] = total
        chain['blocks'] = through

    used = set()
    for paths, prefix in ((arguments.used_spares, ''), (arguments.block_used_spares, '*/')):
        for path in paths:
            with open(path) as handle:
                used |= {prefix + line.strip() for line in handle if SPARE_FLOP.search(line.strip())}
    spares, taken = spare_flops(design, faults, used)
    missing = [flop for flop in scan_flops(design) if flop not in on_chain and flop not in spares]
    if missing:
        faults.append(f'{len(missing)} scan flops are on no chain, e.g. {", ".join(missing[:3])}')
    if spares & on_chain:
        faults.append(f'spare flops on a chain: {", ".join(sorted(spares & on_chain)[:3])}')
    if spares - taken:
        print(f'{len(spares - taken)} spare flops stand outside the chains, held in reset with D, SCD and SCE tied low')
    if taken:
        print(f'{len(taken)} spare flops that a metal change took into use stand outside the chains, '
              f'with SCD and SCE tied low: {", ".join(sorted(taken)[:4])}')

    for chain in chains:
        print(f'chain {chain["index"]}: {chain["scan_in"]} to {chain["scan_out"]}, '
              f'{len(chain["flops"])} flops (stitch {chain["expected"]}), clock {" ".join(chain["clocks"])}, '
              f'through {" ".join(chain["blocks"]) or "no block"}{", inverted" if chain["inverted"] else ""}')
    if faults:
        for fault in faults:
            print(f'FAIL: {fault}')
        return 1

    write_bench(arguments, design, chains)
    return 0


def write_bench(arguments, design, chains):
    os.makedirs(arguments.work, exist_ok=True)
    cycles = max(len(chain['flops']) for chain in chains) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    for chain in chains:
        chain['pattern'] = ''.join(generator.choice('01') for _ in range(cycles))
    clocks = sorted({port for chain in chains for port in chain['clocks']})
    width = len(chains)
    top = design.top

    lines = ['`timescale 1ns/1ps', '', 'module scan_shift_tb;', '']
    lines.append(f'  localparam int CYCLES = {cycles};')
    for chain in chains:
        bits = chain['pattern'][::-1]
        lines.append(f'  localparam bit [CYCLES-1:0] PATTERN{chain["index"]} = {cycles}\'b{bits};')
    lines.append('')
    for port in top.ports:
        declared = f'[{top.ranges[port][0]}:{top.ranges[port][1]}] ' if port in top.ranges else ''
        kind = 'logic' if top.directions[port] == 'input' else 'wire'
        lines.append(f'  {kind} {declared}{port};')
    lines.append('')
    lines.append(f'  {top.name} u_dut (')
    lines.append(',\n'.join(f'    .{port}({port})' for port in top.ports))
    lines.append('  );')
    lines.append('')

    # Every other input stays at 0, resets included, so the shift also shows
    # that test_mode holds the resets off
    half = SHIFT_PERIOD_NS / 2
    lines.append('  initial begin')
    for port in top.ports:
        if top.directions[port] != 'input' or port in clocks:
            continue
        value = 1 if port in (arguments.scan_enable, arguments.test_mode) else 0
        lines.append(f"    {port} = '{value};")
    for clock in clocks:
        lines.append(f'    {clock} = 0;')
    lines.append('    for (int cycle = 0; cycle < CYCLES; cycle++) begin')
    for chain in chains:
        lines.append(f'      {chain["scan_in"]} = PATTERN{chain["index"]}[cycle];')
    lines.append(f'      @(posedge {clocks[0]});')
    lines.append(f'      @(negedge {clocks[0]});')
    lines.append(f'      $display("SHIFT %0d %b", cycle + 1, {arguments.scan_out});')
    lines.append('    end')
    lines.append('    $display("SHIFT DONE %0d", CYCLES);')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('')
    for clock in clocks:
        lines.append(f'  always #{half} {clock} = !{clock};')
    lines.append('')
    lines.append('endmodule')

    bench = os.path.join(arguments.work, 'scan_shift_tb.sv')
    with open(bench, 'w') as handle:
        handle.write('// Written by scripts/check_scan_shift.py\n')
        handle.write('\n'.join(lines) + '\n')

    models = os.path.join(arguments.work, 'cell_models.v')
    write_models(arguments.models, models)
    with open(os.path.join(arguments.work, 'files.f'), 'w') as handle:
        for path in [*arguments.udp, models, *arguments.macro_models, *arguments.netlist, bench]:
            handle.write(os.path.abspath(path) + '\n')

    summary = {'top': top.name, 'cycles': cycles, 'width': width,
               'chains': [{key: chain[key] for key in
                           ('index', 'scan_in', 'scan_out', 'expected', 'inverted', 'clocks', 'blocks', 'pattern')}
                          for chain in chains]}
    with open(os.path.join(arguments.work, 'chains.json'), 'w') as handle:
        json.dump(summary, handle, indent=1)
    print(f'bench: {bench}, {cycles} shift cycles')


def write_models(sources, target):
    """Run-time copy of the kit's cell models with 100 ps on every flop output.

    Without specify blocks the models have no delay, so a flop behind a clock
    gate or tree buffer would take the bit that its chain neighbour has just
    launched. The delay on Q keeps every capture ahead of every change."""
    with open(target, 'w') as handle:
        handle.write('// Written by scripts/check_scan_shift.py from the kit\'s cell models\n')
        changed = 0
        for source in sources:
            try:
                text = open(source).read()
            except OSError as error:
                raise CheckError(f'cannot read cell models {source}: {error}')
            text, count = re.subn(r'\b(buf|not)\s*\(\s*(Q|Q_N|int_fwire_IQN)\s*,\s*int_fwire_IQ\s*\)',
                                  r'\1 #(0.1) (\2, int_fwire_IQ)', text)
            changed += count
            handle.write(text)
        if changed == 0:
            raise CheckError('no flop output found in the cell models to delay')


def judge(arguments):
    try:
        summary = json.load(open(os.path.join(arguments.work, 'chains.json')))
        log = open(arguments.log).read().splitlines()
    except (OSError, ValueError) as error:
        raise CheckError(f'cannot read the run: {error}')
    cycles = summary['cycles']
    width = summary['width']
    outputs = {}
    done = False
    for line in log:
        match = re.match(r'^SHIFT (\d+) ([01xzXZ]+)$', line.strip())
        if match:
            if len(match.group(2)) != width:
                raise CheckError(f'line {line!r} has not {width} scan outputs')
            outputs[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == f'SHIFT DONE {cycles}':
            done = True
    if not done or sorted(outputs) != list(range(1, cycles + 1)):
        raise CheckError(f'the simulation did not finish its {cycles} shift cycles (see {arguments.log})')
    if arguments.status is not None and arguments.status != 0:
        raise CheckError(f'the simulator exited with {arguments.status} (see {arguments.log})')

    failed = 0
    for chain in summary['chains']:
        index = chain['index']
        pattern = [int(bit) ^ chain['inverted'] for bit in chain['pattern']]
        seen = [outputs[cycle][width - 1 - index] for cycle in range(1, cycles + 1)]

        def matches(delay):
            return all(seen[cycle - 1] == str(pattern[cycle - delay]) for cycle in range(max(delay, 1), cycles + 1))

        length = next((delay for delay in range(0, cycles - 32) if matches(delay)), None)
        expected = chain['expected']
        wrong = [cycle for cycle in range(expected, cycles + 1)
                 if seen[cycle - 1] != str(pattern[cycle - expected])]
        if length == expected and not wrong:
            print(f'chain {index}: {cycles - expected + 1} pattern bits out of {chain["scan_out"]} intact '
                  f'after {expected} shifts, as the stitch reported')
        else:
            failed += 1
            measured = f'a shift length of {length}' if length is not None else 'no shift length that fits'
            first = f', first wrong bit after shift {wrong[0]}' if wrong else ''
            print(f'FAIL: chain {index} should pass the pattern after {expected} shifts; '
                  f'the simulation shows {measured}{first}')
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest='step', required=True)
    setup = steps.add_parser('prepare', help='trace the chains and write the testbench')
    setup.add_argument('--top', required=True)
    setup.add_argument('--netlist', nargs='+', required=True)
    setup.add_argument('--liberty', nargs='+', required=True)
    setup.add_argument('--chain-report', required=True, help="the flow's log with 'scan: chain K has N flops'")
    setup.add_argument('--block-report', nargs='*', default=[], metavar='MASTER=LOG')
    setup.add_argument('--models', nargs='+', required=True, help="the kit's cell models")
    setup.add_argument('--udp', nargs='*', default=[], help="the kit's primitives")
    setup.add_argument('--macro-models', nargs='*', default=[])
    setup.add_argument('--scan-in', default='scan_in')
    setup.add_argument('--scan-out', default='scan_out')
    setup.add_argument('--scan-enable', default='scan_en')
    setup.add_argument('--test-mode', default='test_mode')
    setup.add_argument('--seed', type=int, default=1)
    setup.add_argument('--used-spares', nargs='*', default=[], metavar='FILE',
                       help='spare cells that a metal change took into use, one name a line')
    setup.add_argument('--block-used-spares', nargs='*', default=[], metavar='FILE',
                       help="the same of the hardened blocks, whose names hold in every instance")
    setup.add_argument('--work', required=True)
    verdict = steps.add_parser('judge', help="compare the simulator's log with the patterns")
    verdict.add_argument('--work', required=True)
    verdict.add_argument('--log', required=True)
    verdict.add_argument('--status', type=int)
    arguments = parser.parse_args()
    try:
        result = prepare(arguments) if arguments.step == 'prepare' else judge(arguments)
    except CheckError as error:
        print(f'FAIL: {error}')
        result = 1
    sys.exit(result)


if __name__ == '__main__':
    main()
