#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py : cell models from the kit's Liberty views
# ----------------------------------------------------------------------------

"""Writes a Verilog model of every cell in the given Liberty files.

The kit's own models build flops from primitives whose outputs change in the
active region, so a flop behind a clock gate or buffer can race its neighbour
in a zero-delay simulation, and they cover the RVT cells only. These models
update state with nonblocking assignments, as RTL does, and cover every
threshold flavour that a netlist uses.
"""

import argparse
import gzip
import re
import sys

# ============================================================================
# Liberty reading
# ============================================================================

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        lines = handle.read().split('\n')

    cells = []
    stack = []
    cell = None
    for line in lines:
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == 'cell' and len(stack) == 2:
                cell = {'name': argument, 'pins': [], 'state': None, 'gating': None}
                cells.append(cell)
            elif cell is not None and kind == 'pin' and len(stack) == 3:
                cell['pins'].append({'name': argument, 'direction': None, 'function': None})
            elif cell is not None and kind in ('ff', 'latch') and len(stack) == 3:
                names = [name.strip() for name in argument.split(',')]
                cell['state'] = {'kind': kind, 'names': names}
            if line.rstrip().endswith('}'):
                stack.pop()
            continue

        attribute = ATTRIBUTE.match(line)
        if attribute and cell is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            depth = len(stack)
            if depth == 2 and key == 'clock_gating_integrated_cell':
                cell['gating'] = value
            elif depth == 3 and stack[-1] == 'pin' and key in ('direction', 'function'):
                cell['pins'][-1][key] = value
            elif depth == 3 and stack[-1] in ('ff', 'latch'):
                cell['state'][key] = value

        closing = line.count('}') - line.count('{')
        for _ in range(max(closing, 0)):
            if stack:
                popped = stack.pop()
                if popped == 'cell':
                    cell = None
    return cells


# ============================================================================
# Verilog writing
# ============================================================================

def expression(text):
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\s+', ' ', text).strip()


def module(cell):
    ports = [pin for pin in cell['pins'] if pin['direction'] in ('input', 'output')]
    inputs = [pin['name'] for pin in ports if pin['direction'] == 'input']
    outputs = [pin for pin in ports if pin['direction'] == 'output']
    lines = [f"module {cell['name']} ({', '.join(pin['name'] for pin in ports)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  output {', '.join(pin['name'] for pin in outputs)};")

    state = cell['state']
    if cell['gating'] == 'latch_posedge_precontrol':
        # The enable is latched while CLK is low and gates the next high phase.
        lines += [
            '  reg IQ;',
            '  always @(CLK or ENA or SE)',
            '    if (!CLK) IQ <= ENA | SE;',
            '  assign GCLK = CLK & IQ;',
        ]
    elif cell['gating']:
        raise ValueError(f"{cell['name']}: clock gate of kind {cell['gating']}")
    elif state and state['kind'] == 'ff':
        first, second = state['names']
        lines += [f'  reg {first};', f'  wire {second} = ~{first};',
                  f"  wire clocked = {expression(state['clocked_on'])};"]
        events = ['posedge clocked']
        body = f"{first} <= {expression(state['next_state'])};"
        if 'preset' in state:
            lines.append(f"  wire preset = {expression(state['preset'])};")
            events.insert(0, 'posedge preset')
            body = f"if (preset) {first} <= 1'b1; else {body}"
        if 'clear' in state:
            lines.append(f"  wire clear = {expression(state['clear'])};")
            events.insert(0, 'posedge clear')
            body = f"if (clear) {first} <= 1'b0; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    elif state and state['kind'] == 'latch':
        first, second = state['names']
        lines += [f'  reg {first};', f'  wire {second} = ~{first};',
                  f"  always @(*) if ({expression(state['enable'])}) {first} <= {expression(state['data_in'])};"]

    for pin in outputs:
        if pin['name'] == 'GCLK' and cell['gating']:
            continue
        if not pin['function']:
            raise ValueError(f"{cell['name']}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(pin['function'])};")
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('output')
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    count = 0
    with open(arguments.output, 'w') as handle:
        handle.write('// Generated by scripts/idle_power.py from the Liberty views below\n')
        for liberty in arguments.liberty:
            handle.write(f'// {liberty}\n')
        for liberty in arguments.liberty:
            cells = read_cells(liberty)
            if not cells:
                sys.exit(f'no cells in {liberty}')
            for cell in cells:
                handle.write('\n' + module(cell) + '\n')
            count += len(cells)
    print(f'{count} cell models written to {arguments.output}')


if __name__ == '__main__':
    main()
