#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_share.py
# Clock gate open share and free-running load share
# ----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time

import gate_list

ROOT = gate_list.ROOT
BENCH_PATH = gate_list.BENCH_PATH
RUN = '+test=workload'

# ============================================================================
# Free-running register groups
# ============================================================================

# Registers on a plain clock, by group. Unpacked arrays are expanded into
# their elements.
GROUPS = [
    ('buffer tag pipeline', 'clk',
     ['dut.buffer.' + name for name in
      ('a_est', 'a_path', 'a_halves', 'a_single', 'a_bypass',
       'b_est', 'b_path', 'b_halves', 'b_single', 'b_bypass', 'b_zero_low', 'b_zero_high',
       'capture_enable',
       'c_est', 'c_path', 'c_halves', 'c_single', 'c_bypass', 'c_select_low', 'c_select_high',
       'd_est', 'd_path', 'd_halves', 'd_single')]),
    ('buffer sram pulses', 'clk',
     ['dut.buffer.sram_enable', 'dut.buffer.sram_write', 'dut.buffer.sram_read']),
    ('buffer phase, est_words', 'clk',
     ['dut.buffer.phase', 'dut.buffer.est_words']),
    ('sequencer flags', 'clk',
     ['dut.sequencer.' + name for name in
      ('estimate_abort', 'start_pending', 'estimate_start', 'estimating',
       'opening_complete', 'estimate_publish', 'buffered', 'block_loaded', 'block_active',
       'mark_abnormal_event', 'mark_missing_event', 'sequence_stop_event')]),
    ('registers released', 'clk',
     ['dut.registers.released']),
    ('port clk side', 'clk',
     ['dut.port.state', 'dut.port.acknowledge_level']),
    ('port reg_clk side', 'reg_clk',
     ['dut.port.request', 'dut.port.reg_ack']),
    ('input stage', 'clk',
     ['dut.input_stage.holdoff', 'dut.input_stage.overrun_event', 'dut.input_stage.chain_holdoff']
     + ['dut.input_stage.strobe_copy[%d].strobe_register' % copy for copy in range(2)]
     + ['dut.input_stage.chain_strobe_copy[%d].strobe_register' % copy for copy in range(5)]),
    ('output valids', 'clk',
     ['dut.outputs.out_valid', 'dut.outputs.second_word', 'dut.outputs.est_valid']),
    ('combiner control', 'clk',
     ['dut.combiner.' + name for name in
      ('loaded', 'settled', 'block_end', 'filter_second', 'filter_valid', 'filter_path_held',
       'history_path', 'operand_valid', 'multiply_valid', 'sum_valid', 'observation_valid')]),
    ('trellis control', 'clk',
     ['dut.trellis.' + name for name in
      ('stage', 'branch_valid', 'settle_valid', 'normalize_valid', 'last_release',
       'walk_released', 'block_done', 'byte_valid')]),
    ('loop control', 'clk',
     ['dut.loop.' + name for name in ('state', 'phase1', 'phase2', 'path_start')]),
]


def fail(message):
    print('FAIL %s' % message)
    print('gate share: not measured')
    sys.exit(1)


# ============================================================================
# Signals in the elaborated tree
# ============================================================================

def addresses(node, found):
    if isinstance(node, list):
        for item in node:
            addresses(item, found)
    elif isinstance(node, dict):
        if 'addr' in node:
            found[node['addr']] = node
        for value in node.values():
            if isinstance(value, (list, dict)):
                addresses(value, found)


# Names visible in a module, with generate block prefixes. Function and task
# locals are left out.
def scope(node, prefix, cells, variables):
    if isinstance(node, list):
        for item in node:
            scope(item, prefix, cells, variables)
        return
    if not isinstance(node, dict) or node.get('type') in ('FUNC', 'TASK'):
        return
    if node.get('type') == 'CELL':
        cells[prefix + node['name']] = node['modp']
        return
    if node.get('type') == 'VAR':
        variables[prefix + node['name']] = node
        return
    if node.get('type') == 'GENBLOCK' and node.get('name'):
        prefix = prefix + node['name'] + '.'
    for key, value in node.items():
        if key != 'modp' and isinstance(value, (list, dict)):
            scope(value, prefix, cells, variables)


BASIC_BITS = {'logic': 1, 'bit': 1, 'reg': 1, 'byte': 8, 'shortint': 16, 'int': 32, 'integer': 32, 'longint': 64}


def packed_bits(types, address):
    node = types[address]
    kind = node['type']
    if kind == 'BASICDTYPE':
        if 'range' in node:
            left, right = (int(value) for value in node['range'].split(':'))
            return abs(left - right) + 1
        return BASIC_BITS[node['keyword']]
    if kind in ('REFDTYPE', 'ENUMDTYPE'):
        return packed_bits(types, node['refDTypep'])
    if kind == 'PACKARRAYDTYPE':
        left, right = (int(value) for value in node['declRange'].strip('[]').split(':'))
        return (abs(left - right) + 1) * packed_bits(types, node['refDTypep'])
    raise KeyError(kind)


# Elements of a variable as (suffix, bits), one per unpacked element
def elements(types, address):
    node = types[address]
    if node['type'] == 'REFDTYPE' and types[node['refDTypep']]['type'] == 'UNPACKARRAYDTYPE':
        return elements(types, node['refDTypep'])
    if node['type'] != 'UNPACKARRAYDTYPE':
        return [('', packed_bits(types, address))]
    left, right = (int(value) for value in node['declRange'].strip('[]').split(':'))
    result = []
    for index in range(min(left, right), max(left, right) + 1):
        result += [('[%d]%s' % (index, suffix), bits) for suffix, bits in elements(types, node['refDTypep'])]
    return result


class Design:

    def __init__(self, tree, top):
        self.types = {}
        addresses(tree, self.types)
        self.modules = {module['addr']: module for module in tree['modulesp']}
        self.scopes = {}
        roots = [address for address, module in self.modules.items() if module['name'] == top]
        if len(roots) != 1:
            fail('top module %s not found in the elaborated tree' % top)
        self.top = roots[0]

    def names(self, address):
        if address not in self.scopes:
            cells = {}
            variables = {}
            scope(self.modules[address].get('stmtsp', []), '', cells, variables)
            self.scopes[address] = (cells, variables)
        return self.scopes[address]

    # Returns the signal's elements as (path, bits), or None if it is missing
    def resolve(self, path):
        parts = path.split('.')
        if parts[0] != 'dut' or len(parts) < 2:
            return None
        parts = parts[1:]
        module = self.top
        start = 0
        while start < len(parts):
            cells, variables = self.names(module)
            rest = '.'.join(parts[start:])
            if rest in variables:
                try:
                    return [(path + suffix, bits) for suffix, bits in elements(self.types, variables[rest]['dtypep'])]
                except KeyError:
                    fail('no width for the type of %s' % path)
            for end in range(len(parts) - 1, start, -1):
                name = '.'.join(parts[start:end])
                if name in cells:
                    module = cells[name]
                    start = end
                    break
            else:
                return None
        return None


# ============================================================================
# Monitor module
# ============================================================================

def monitor_module(gates, groups, generator):
    bench = BENCH_PATH.split('.')[0]
    lines = ['// ' + '-' * 76,
             '// gate_share.sv',
             '// Gate open and register load counts, generated by %s' % generator,
             '// ' + '-' * 76,
             '',
             'module gate_share;',
             '',
             '  bit     armed;',
             '  longint clk_cycles;',
             '  longint reg_clk_cycles;',
             '  longint gate_clocks [%d];' % len(gates),
             '  longint gate_open   [%d];' % len(gates),
             '  longint gate_edges  [%d];' % len(gates),
             '  longint group_cycles [%d];' % len(groups),
             '  longint group_loads  [%d];' % len(groups)]
    for group_index, (name, clock, signals) in enumerate(groups):
        for signal_index, (path, bits) in enumerate(signals):
            lines.append('  logic [%d:0] last_%d_%d;' % (bits - 1, group_index, signal_index))

    # Window
    # Counting starts with the first clock edge after the main reset is
    # released, so the reset's own loads are left out.
    lines += ['',
              '  initial begin',
              '    wait (%s.rst_n === 1\'b0);' % BENCH_PATH,
              '    wait (%s.rst_n === 1\'b1);' % BENCH_PATH,
              '    armed = 1\'b1;',
              '  end',
              '',
              '  always @(posedge %s.clk)' % BENCH_PATH,
              '    if (armed)',
              '      clk_cycles++;',
              '',
              '  always @(posedge %s.reg_clk)' % BENCH_PATH,
              '    if (armed)',
              '      reg_clk_cycles++;']

    # Gates
    # The enable is sampled at the rising edge of the gate's own clock, the
    # value that its latch passes on. Gated clock edges are counted apart as
    # a cross-check.
    for index, path in enumerate(gates):
        gate = '%s.%s' % (BENCH_PATH, path)
        lines += ['',
                  '  always @(posedge %s.clk)' % gate,
                  '    if (armed) begin',
                  '      gate_clocks[%d]++;' % index,
                  '      if (%s.enable === 1\'b1)' % gate,
                  '        gate_open[%d]++;' % index,
                  '    end',
                  '',
                  '  always @(posedge %s.gated_clk)' % gate,
                  '    if (armed)',
                  '      gate_edges[%d]++;' % index]

    # Groups
    # Values are sampled before each edge, so a change seen at edge k was
    # loaded at edge k - 1. The final block adds the last edge's loads.
    def changed(group_index, signals):
        terms = ['last_%d_%d !== %s.%s' % (group_index, signal_index, bench, path)
                 for signal_index, (path, bits) in enumerate(signals)]
        return (' ||\n' + ' ' * 12).join(terms)

    for group_index, (name, clock, signals) in enumerate(groups):
        lines += ['',
                  '  // %s' % name,
                  '  always @(posedge %s.%s)' % (BENCH_PATH, clock),
                  '    if (armed) begin',
                  '      group_cycles[%d]++;' % group_index,
                  '      if (group_cycles[%d] > 1 && (%s))' % (group_index, changed(group_index, signals)),
                  '        group_loads[%d]++;' % group_index]
        for signal_index, (path, bits) in enumerate(signals):
            lines.append('      last_%d_%d = %s.%s;' % (group_index, signal_index, bench, path))
        lines.append('    end')

    lines += ['',
              '  final begin']
    for group_index, (name, clock, signals) in enumerate(groups):
        lines += ['    if (group_cycles[%d] > 0 && (%s))' % (group_index, changed(group_index, signals)),
                  '      group_loads[%d]++;' % group_index]
    lines += ['    $display("GATE SHARE CLOCKS %0d %0d", clk_cycles, reg_clk_cycles);',
              '    for (int index = 0; index < %d; index++)' % len(gates),
              '      $display("GATE SHARE GATE %0d %0d %0d %0d", index, gate_clocks[index], gate_open[index], gate_edges[index]);',
              '    for (int index = 0; index < %d; index++)' % len(groups),
              '      $display("GATE SHARE GROUP %0d %0d %0d", index, group_cycles[index], group_loads[index]);',
              '  end',
              '',
              'endmodule',
              '',
              'bind %s gate_share gate_share ();' % bench,
              '']
    return '\n'.join(lines)


# ============================================================================
# Bench build and run
# ============================================================================

def build(design, monitor_file, out, jobs):
    work = os.path.join(out, 'obj')
    binary = os.path.join(work, 'bench')
    sources = [os.path.join(ROOT, name) for name in design['files'] + design['bench']['files']]
    models = gate_list.kit_models()
    inputs = sources + models + [monitor_file, os.path.abspath(__file__), os.path.abspath(gate_list.__file__)]
    if os.path.isfile(binary) and all(os.path.getmtime(name) < os.path.getmtime(binary) for name in inputs):
        return binary, False

    command = ['verilator', '--binary', '--timing', '--timescale', design['bench'].get('timescale', '1ns/1ps'),
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-DFUNCTIONAL', '-j', str(jobs),
               '--top-module', design['bench']['top'], '--Mdir', work, '-o', 'bench']
    for model in models:
        command += ['-v', model]
    command += sources + [monitor_file]
    log = os.path.join(out, 'build.log')
    with open(log, 'w') as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        fail('Verilator did not build the testbench (%s)' % log)
    return binary, True


# The run must pass as the bench defines it. The monitor's own lines come
# after BENCH PASS, from its final block, so they are set apart first.
def bench_run(binary, arguments, log, limit):
    with open(log, 'w') as handle:
        process = subprocess.Popen([binary] + arguments, cwd=ROOT, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail('workload run hung after %d s (%s)' % (limit, log))
    with open(log, errors='replace') as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    counts = [line for line in lines if line.startswith('GATE SHARE ')]
    printed = [line for line in lines if not line.startswith('GATE SHARE ') and not line.startswith('- ')]
    for line in printed:
        if line.startswith('BENCH FAIL') or line.startswith('%Error') or line.startswith('%Fatal') \
           or 'Assertion failed' in line:
            fail('workload run failed: %s (%s)' % (line[:100], log))
    if status != 0:
        fail('workload run exited with status %d (%s)' % (status, log))
    if not printed or printed[-1] != 'BENCH PASS':
        fail('workload run has no closing BENCH PASS (%s)' % log)
    return counts


# ============================================================================
# Register bits by clock
# ============================================================================

# Flops are counted in Yosys after proc and flatten, by the net on their clock
# pin: the output of a clock gate, or a clock port of the top.
def register_bits(design, work):
    os.makedirs(work, exist_ok=True)
    library = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', design['platform'], 'lib')
    libraries = [os.path.join(library, 'sg13g2_stdcell_typ_1p20V_25C.lib')]
    libraries += [os.path.join(library, '%s_typ_1p20V_25C.lib' % macro) for macro in design['macros']]
    for name in libraries:
        if not os.path.isfile(name):
            fail('Liberty file %s not found' % name)
    netlist = os.path.join(work, 'flat.json')
    script = ['read_liberty -lib %s' % name for name in libraries]
    script += ['read_slang -D FUNCTIONAL --top %s %s' % (design['top'], ' '.join(design['files'])),
               'hierarchy -top %s' % design['top'],
               'proc',
               'flatten',
               'opt_clean',
               'write_json %s' % netlist]
    script_file = os.path.join(work, 'registers.ys')
    with open(script_file, 'w') as handle:
        handle.write('\n'.join(script) + '\n')
    log = os.path.join(work, 'yosys.log')
    status = subprocess.run(['yosys', '-m', 'slang', '-q', '-l', log, '-s', script_file], cwd=ROOT,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(netlist):
        fail('Yosys did not read the design (%s)' % log)
    with open(netlist) as handle:
        module = json.load(handle)['modules'][design['top']]

    drivers = {}
    for cell in module['cells'].values():
        if cell['type'] == 'sg13g2_slgcp_1':
            drivers[cell['connections']['GCLK'][0]] = 'behind gates'
    for name, port in module['ports'].items():
        drivers[port['bits'][0]] = 'free-running on %s' % name
    bits = {}
    for cell in module['cells'].values():
        if cell['type'].startswith('$') and 'dff' in cell['type']:
            kind = drivers.get(cell['connections']['CLK'][0], 'other clock')
            bits[kind] = bits.get(kind, 0) + len(cell['connections']['Q'])
    return bits


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--extra-signal', action='append', default=[], metavar='[GROUP=]PATH',
                        help='add a signal to a group, the first one by default')
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    for tool in ('verilator', 'make', 'g++', 'yosys'):
        if not shutil.which(tool):
            fail('%s not found' % tool)
    with open(os.path.join(ROOT, 'design.json')) as handle:
        design = json.load(handle)
    if RUN not in design['bench']['plusargs']:
        fail('design.json holds no %s run' % RUN)
    period_ns = design['clocks'][0]['period_ns']

    groups = [(name, clock, list(signals)) for name, clock, signals in GROUPS]
    for extra in args.extra_signal:
        name, _, path = extra.rpartition('=')
        matches = [group for group in groups if group[0] == name] if name else groups[:1]
        if not matches:
            fail('no group named %s' % name)
        matches[0][2].append(path)

    # Gates and group signals
    tree = gate_list.elaborate(design, os.path.join(out, 'elaborate'))
    gates = gate_list.gate_paths(tree, design['top'])
    if not gates:
        fail('no %s instance found under %s' % (gate_list.GATE_MODULE, design['top']))
    elaborated = Design(tree, design['top'])
    resolved = []
    missing = []
    for name, clock, signals in groups:
        found = []
        for path in signals:
            parts = elaborated.resolve(path)
            if parts is None:
                missing.append('%s (%s)' % (path, name))
            else:
                found += parts
        resolved.append((name, clock, found))
    if missing:
        for entry in missing:
            print('missing signal %s' % entry)
        fail('%d listed signals not found in the elaborated design: %s'
             % (len(missing), ' '.join(entry.split()[0] for entry in missing)))
    print('%d clock gate instances, %d register groups of %d signals'
          % (len(gates), len(resolved), sum(len(found) for name, clock, found in resolved)))

    # Build and run
    monitor_file = os.path.join(out, 'gate_share.sv')
    text = monitor_module(gates, resolved, 'tests/gating/gate_share.py')
    if not os.path.isfile(monitor_file) or open(monitor_file).read() != text:
        with open(monitor_file, 'w') as handle:
            handle.write(text)
    binary, built = build(design, monitor_file, out, args.jobs)
    print('testbench %s after %.0f s' % ('built' if built else 'up to date', time.time() - started))
    run_started = time.time()
    counts = bench_run(binary, RUN.split() + ['+period_ns=%g' % period_ns],
                       os.path.join(out, 'workload.log'), 300)
    run_seconds = time.time() - run_started

    # Counts
    clocks = None
    gate_counts = {}
    group_counts = {}
    for line in counts:
        words = line.split()[2:]
        if words[0] == 'CLOCKS':
            clocks = {'clk': int(words[1]), 'reg_clk': int(words[2])}
        elif words[0] == 'GATE':
            gate_counts[int(words[1])] = [int(word) for word in words[2:5]]
        elif words[0] == 'GROUP':
            group_counts[int(words[1])] = [int(word) for word in words[2:4]]
    if clocks is None or len(gate_counts) != len(gates) or len(group_counts) != len(resolved):
        fail('the monitor printed no complete counts (%s)' % os.path.join(out, 'workload.log'))
    if clocks['clk'] == 0:
        fail('no clk cycle counted after the reset')

    # A gate whose gated clock edges differ from its open cycles means the
    # enable was sampled on the wrong side of the edge.
    mismatched = [gates[index] for index, (cycles, opened, edges) in gate_counts.items() if opened != edges]
    if mismatched:
        fail('open cycles and gated clock edges differ at %s' % ' '.join(mismatched))

    registers = register_bits(design, os.path.join(out, 'registers'))

    # Report
    clock_names = {value: name for name, value in clocks.items()}
    width = max(len(path) for path in gates)
    lines = ['Clock gate open share and free-running register load share',
             'Written by tests/gating/gate_share.py',
             '',
             'Run %s at %g ns. Counts start at the first clk edge after rst_n rises'
             % (RUN.lstrip('+'), period_ns),
             'and end with the run. A gate counts on its own clock and a group on the clock',
             'shown, so a share on reg_clk is of the reg_clk cycles in the same window.',
             '',
             '%-16s %10d' % ('clk cycles', clocks['clk']),
             '%-16s %10d' % ('reg_clk cycles', clocks['reg_clk']),
             '',
             '%-5s %-*s %-8s %10s %8s' % ('gate', width, 'instance', 'clock', 'open', 'share %')]
    open_total = 0
    for index, path in enumerate(gates):
        cycles, opened, edges = gate_counts[index]
        open_total += percent(opened, cycles)
        lines.append('%-5d %-*s %-8s %10d %8.2f' % (index, width, path, clock_names.get(cycles, 'other'),
                                                    opened, percent(opened, cycles)))
    group_width = max(len(name) for name, clock, found in resolved)
    lines += ['',
              '%-*s %-8s %5s %10s %8s' % (group_width, 'group', 'clock', 'bits', 'loads', 'share %')]
    free_bits = 0
    for index, (name, clock, found) in enumerate(resolved):
        cycles, loads = group_counts[index]
        bits = sum(bits for path, bits in found)
        free_bits += bits
        lines.append('%-*s %-8s %5d %10d %8.2f' % (group_width, name, clock, bits, loads, percent(loads, cycles)))
    lines += ['',
              'Register bits are counted by Yosys after proc, flatten and opt_clean.',
              '',
              '%-40s %10d' % ('clock gates', len(gates)),
              '%-40s %10.2f' % ('mean gate open share %', open_total / len(gates)),
              '%-40s %10d' % ('free-running bits in the groups', free_bits)]
    lines += ['%-40s %10d' % ('register bits ' + kind, count) for kind, count in sorted(registers.items())]
    lines += ['',
              'gate share: %d gates, workload %d cycles' % (len(gates), clocks['clk']),
              'run %.0f s, elapsed %.0f s' % (run_seconds, time.time() - started)]
    report = os.path.join(out, 'gate_share.txt')
    with open(report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print('report in %s' % report)


if __name__ == '__main__':
    main()
