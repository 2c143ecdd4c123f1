#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT_LIBERTY = '/opt/orfs/flow/platforms/asap7/lib/NLDM'

# The releases that the flow's platform reads; the kit also holds a later SIMPLE RVT FF file.
KIT_RELEASES = {'AO': '211120.lib.gz', 'INVBUF': '220122.lib.gz', 'OA': '211120.lib.gz',
                'SIMPLE': '211120.lib.gz', 'SEQ': '220123.lib'}
BENCHES = {
    'top': ('pbw_top_fourstate_tb', 'pbw_top_fourstate_tb.v'),
    'slice': ('pbw_slice_fourstate_tb', 'pbw_slice_fourstate_tb.v'),
}


class Failure(Exception):
    pass


def say(text):
    print(f'fourstate: {text}', flush=True)


def existing(path, what):
    if not os.path.isfile(path):
        raise Failure(f'{what} {path} is missing')
    return path


def kit_liberty():
    files = []
    for threshold in ('RVT', 'LVT', 'SLVT'):
        for group, release in KIT_RELEASES.items():
            files.append(existing(f'{KIT_LIBERTY}/asap7sc7p5t_{group}_{threshold}_SS_nldm_{release}', 'Liberty'))
    return files


def run(command, log_path, timeout):
    """Run a command into a log, echoing the log as it grows; return the exit code and the lines."""
    with open(log_path, 'w') as log:
        log.write(' '.join(command) + '\n')
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise Failure(f'cannot start {command[0]}: {error}')
    start = time.time()
    partial = ''
    with open(log_path) as log:
        log.readline()
        while True:
            finished = process.poll() is not None
            text = partial + log.read()
            complete, _, partial = text.rpartition('\n')
            if finished and partial:
                complete, partial = text, ''
            if complete:
                print(''.join(f'  {line}\n' for line in complete.splitlines()), end='', flush=True)
            if finished:
                break
            if time.time() - start > timeout:
                process.kill()
                process.wait()
                raise Failure(f'{command[0]} ran past {timeout} s')
            time.sleep(0.5)
    with open(log_path) as log:
        lines = log.read().splitlines()[1:]
    return process.returncode, lines


def simulate(name, sources, out, timeout):
    top_module, _ = BENCHES[name.split('_')[0]]
    binary = os.path.join(out, f'{name}.vvp')
    say(f'{name}: compiling {len(sources)} files')
    code, _ = run(['iverilog', '-g2012', '-s', top_module, '-o', binary] + sources,
                  os.path.join(out, f'{name}_compile.log'), timeout)
    if code != 0 or not os.path.isfile(binary):
        raise Failure(f'{name}: iverilog failed with code {code}')

    say(f'{name}: simulating')
    start = time.time()
    # Line-buffer the simulator so that its progress shows while it runs
    code, lines = run(['stdbuf', '-oL', 'vvp', '-n', binary], os.path.join(out, f'{name}.log'), timeout)
    verdicts = [line for line in lines if line.startswith('FOURSTATE PASS') or line.startswith('FOURSTATE FAIL')]
    if code != 0:
        raise Failure(f'{name}: vvp exited with code {code}')
    if len(verdicts) != 1:
        raise Failure(f'{name}: expected one verdict line, found {len(verdicts)}')
    if any(line.startswith('FOURSTATE UNKNOWN') for line in lines) and verdicts[0] == 'FOURSTATE PASS':
        raise Failure(f'{name}: unknown values reported under a pass')
    if verdicts[0] != 'FOURSTATE PASS':
        raise Failure(f'{name}: {verdicts[0]}')
    say(f'{name}: PASS in {time.time() - start:.0f} s')


def main():
    parser = argparse.ArgumentParser(description='Check that no control output is unknown after reset, on RTL or netlists.')
    parser.add_argument('view', choices=('rtl', 'netlist'))
    parser.add_argument('--top-netlist', help="pbw_top's netlist, for the netlist view")
    parser.add_argument('--slice-netlist', help="pbw_slice's netlist, for the netlist view")
    parser.add_argument('--only', choices=('top', 'slice'), help='run one bench')
    parser.add_argument('--root', default=ROOT, help='repository whose RTL and models are simulated')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'fourstate'))
    parser.add_argument('--timeout', type=int, default=1200, help='seconds for each tool run')
    arguments = parser.parse_args()

    benches = [arguments.only] if arguments.only else ['top', 'slice']
    failures = []
    try:
        os.makedirs(arguments.out, exist_ok=True)
        root = os.path.abspath(arguments.root)
        models = sorted(glob.glob(os.path.join(root, 'models', '*.v')))
        if len(models) != 2:
            raise Failure(f'expected the two register-file models in {root}/models, found {len(models)}')

        # Generate the kit's cell models
        cells = os.path.join(arguments.out, 'asap7_cells.v')
        say('generating ASAP7 cell models from the SS Liberty files')
        code, _ = run([sys.executable, os.path.join(HERE, 'liberty_models.py'), cells] + kit_liberty(),
                      os.path.join(arguments.out, 'liberty_models.log'), arguments.timeout)
        if code != 0:
            raise Failure('cell model generation failed')

        # Choose the design files
        if arguments.view == 'rtl':
            library = sorted(glob.glob(os.path.join(root, 'rtl', 'lib', '*.v')))
            slice_files = sorted(glob.glob(os.path.join(root, 'rtl', 'slice', '*.v')))
            spine_files = sorted(glob.glob(os.path.join(root, 'rtl', 'spine', '*.v')))
            if not library or not slice_files or not spine_files:
                raise Failure(f'RTL is missing under {root}/rtl')
            design = {'top': library + slice_files + spine_files, 'slice': library + slice_files}
        else:
            slice_netlist = existing(arguments.slice_netlist or '', 'slice netlist')
            design = {'slice': [slice_netlist]}
            if 'top' in benches:
                design['top'] = [existing(arguments.top_netlist or '', 'top netlist'), slice_netlist]
    except Failure as error:
        say(f'FAIL: {error}')
        return 1

    # Put the bench first, because its timescale then also covers the RTL, which has none
    for bench in benches:
        _, bench_file = BENCHES[bench]
        sources = [os.path.join(HERE, bench_file)] + design[bench] + models + [cells]
        try:
            simulate(f'{bench}_{arguments.view}', sources, arguments.out, arguments.timeout)
        except Failure as error:
            say(f'FAIL: {error}')
            failures.append(bench)

    if failures:
        say(f'FAIL: {", ".join(failures)} on {arguments.view}')
        return 1
    say(f'PASS: {", ".join(benches)} on {arguments.view}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
