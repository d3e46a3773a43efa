#!/usr/bin/env python3
"""Write the SPEF files of the small flat-timing and clock-tree cases (run from this folder)."""

HEADER = [
    '*SPEF "IEEE 1481-1998"', '*DESIGN "{design}"', '*DATE ""', '*VENDOR ""',
    '*PROGRAM "tests/cases/flat_timing/make_spef.py"', '*VERSION ""',
    '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :',
    '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY',
]

# Each node carries 0.2 fF, and each load hangs 5 ohm from its driver.
NODE_PF = 0.0002
OHMS = 5.0


def spef(design, ports, nets):
    lines = [line.format(design=design) for line in HEADER] + ['', '*PORTS']
    lines += [f'{name} {direction}' for name, direction in ports]
    for name, driver, loads in nets:
        nodes = [driver] + loads
        lines += ['', f'*D_NET {name} {NODE_PF * len(nodes):.4f}', '*CONN']
        for node, direction in nodes:
            lines.append(f'*I {node} {direction}' if ':' in node else f'*P {node} {direction}')
        lines.append('*CAP')
        lines += [f'{index} {node} {NODE_PF}' for index, (node, _) in enumerate(nodes, 1)]
        lines.append('*RES')
        lines += [f'{index} {driver[0]} {node} {OHMS}' for index, (node, _) in enumerate(loads, 1)]
        lines.append('*END')
    return '\n'.join(lines) + '\n'


BLOCK_PORTS = [('clk', 'I'), ('d', 'I'), ('q', 'O')]
BLOCK_DATA = [
    ('clk_leaf', ('clock_buffer:Y', 'O'), [('capture:CLK', 'I'), ('launch:CLK', 'I')]),
    ('d', ('d', 'I'), [('hold_buffer:A', 'I')]),
    ('d_hold', ('hold_buffer:Y', 'O'), [('capture:D', 'I')]),
    ('d_q', ('capture:QN', 'O'), [('invert:A', 'I')]),
    ('n1', ('invert:Y', 'O'), [('launch:D', 'I')]),
    ('q', ('launch:QN', 'O'), [('q', 'O')]),
]
BLOCK = [('clk', ('clk', 'I'), [('clock_buffer:A', 'I')])] + BLOCK_DATA

# The late block's clock passes eight delay cells ahead of its buffer.
DELAYS = 8
LATE = [('clk', ('clk', 'I'), [('delay0:A', 'I')])]
LATE += [(f'clk_delay[{stage}]', (f'delay{stage - 1}:Y', 'O'), [(f'delay{stage}:A', 'I')]) for stage in range(1, DELAYS)]
LATE += [(f'clk_delay[{DELAYS}]', (f'delay{DELAYS - 1}:Y', 'O'), [('clock_buffer:A', 'I')])] + BLOCK_DATA

TOP_PORTS = [('clk_in', 'I'), ('ref_clk', 'I'), ('din', 'I'), ('dout', 'O'), ('clk_fwd', 'O')]
TOP_DATA = [
    ('clk_in', ('clk_in', 'I'), [('root:A', 'I')]),
    ('din', ('din', 'I'), [('in_reg:D', 'I')]),
    ('d_reg', ('in_reg:QN', 'O'), [('u_block0:d', 'I')]),
    ('link', ('u_block0:q', 'O'), [('u_block1:d', 'I')]),
    ('dout_n', ('u_block1:q', 'O'), [('out_inv:A', 'I')]),
    ('dout', ('out_inv:Y', 'O'), [('dout', 'O')]),
    ('clk_fwd', ('forward:Y', 'O'), [('clk_fwd', 'O')]),
    ('ref_clk', ('ref_clk', 'I'), [('cfg_reg:CLK', 'I'), ('u_pll:ref_clk', 'I')]),
    ('cfg_q', ('cfg_reg:QN', 'O'), [('cfg_reg:D', 'I'), ('cfg_hold0:A', 'I')]),
    ('cfg_delay', ('cfg_hold0:Y', 'O'), [('cfg_hold1:A', 'I')]),
    ('cfg_hold', ('cfg_hold1:Y', 'O'), [(f'u_pll:cfg[{bit}]', 'I') for bit in range(16)]),
]
ROOT_LOADS = [('in_reg:CLK', 'I'), ('u_block0:clk', 'I'), ('u_block1:clk', 'I')]
TOP = [('clk_root', ('root:Y', 'O'), ROOT_LOADS + [('forward:A', 'I')])] + TOP_DATA

# The late forwarded clock passes six delay cells ahead of its buffer.
FORWARD_DELAYS = 6
FORWARD_LATE = [('clk_root', ('root:Y', 'O'), ROOT_LOADS + [('fwd_delay0:A', 'I')])]
FORWARD_LATE += [(f'fwd_delay[{stage}]', (f'fwd_delay{stage - 1}:Y', 'O'), [(f'fwd_delay{stage}:A', 'I')])
                 for stage in range(1, FORWARD_DELAYS)]
FORWARD_LATE += [(f'fwd_delay[{FORWARD_DELAYS}]', (f'fwd_delay{FORWARD_DELAYS - 1}:Y', 'O'), [('forward:A', 'I')])]
FORWARD_LATE += TOP_DATA

FILES = {
    'top.spef': spef('top', TOP_PORTS, TOP),
    '../clock_tree/top_forward_late.spef': spef('top', TOP_PORTS, FORWARD_LATE),
    'block.spef': spef('block', BLOCK_PORTS, BLOCK),
    # n1 left out, so one loaded net of the block has no parasitics
    'block_unannotated.spef': spef('block', BLOCK_PORTS, [net for net in BLOCK if net[0] != 'n1']),
    '../clock_tree/block_late.spef': spef('block', BLOCK_PORTS, LATE),
}

for path, text in FILES.items():
    with open(path, 'w') as stream:
        stream.write(text)
