#!/usr/bin/env python3
# Proofs that the finger engine's step_held and sample_q enables, held at 1, change no output
# usage: scripts/prove_mutants.py [--broken] [--out FOLDER]

import argparse
import os
import subprocess
import sys

RTL = 'rtl'
SOURCES = ['finger_engine_sequencer.sv', 'finger_engine_interpolator.sv',
           'finger_engine_derotator.sv', 'carrier_table.sv']

DEROTATOR_ENABLE = """    if (sample_valid) begin
      theta_next <= theta + step;
      step_held <= step;
    end"""
INTERPOLATOR_ENABLE = """    if (valid[3]) begin
      sample_i <= base_i3 + step_i3;
      sample_q <= base_q3 + step_q3;
    end"""

# Each mutant holds one register enable at 1. theta_next is the broken case,
# which does change the output.
# name: (source, enable block, mutated block, names left unmatched, invariant assumed)
MUTANTS = {
    'step_held': ('finger_engine_derotator.sv', DEROTATOR_ENABLE, """    if (sample_valid) begin
      theta_next <= theta + step;
    end
    step_held <= step;""", [], True),
    'sample_q': ('finger_engine_interpolator.sv', INTERPOLATOR_ENABLE, """    if (valid[3]) begin
      sample_i <= base_i3 + step_i3;
    end
    sample_q <= base_q3 + step_q3;""", ['sample_q', 'u_interpolator.sample_q', 'u_derotator.sample_q'], False),
    'theta_next': ('finger_engine_derotator.sv', DEROTATOR_ENABLE, """    theta_next <= theta + step;
    if (sample_valid) begin
      step_held <= step;
    end""", [], True),
}

# Unmatched names are the mutated register and its loads: their values differ,
# and the proof shows that nothing downstream sees the difference.
FRONT = """
module front_{name} (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_possible,
  input  logic [11:0]       start_position,
  input  logic [1:0]        start_path,
  input  logic              rd_grant,
  input  logic              rd_data_valid,
  input  logic [31:0]       rd_data,
  input  logic [3:0]        fraction,
  input  logic [15:0]       phase,
  input  logic [15:0]       frequency,
  output logic              start,
  output logic              rd_valid,
  output logic [1:0]        rd_path,
  output logic [10:0]       rd_word,
  output logic              data_expected,
  output logic              data_last,
  output logic              table_valid,
  output logic              table_first,
  output logic              product_valid,
  output logic              product_first,
  output logic              product_last,
  output logic              rotated_valid,
  output logic              rotated_first,
  output logic              rotated_last,
  output logic signed [8:0] rotated_i,
  output logic signed [8:0] rotated_q
);

  logic              data_odd;
  logic              data_sample;
  logic              data_first;
  logic              sample_valid;
  logic              sample_first;
  logic              sample_last;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;

  finger_engine_sequencer u_sequencer (
    .clk, .rst_n, .start_possible, .start, .start_position, .start_path,
    .rd_valid, .rd_path, .rd_word, .rd_grant, .data_expected, .data_odd,
    .data_sample, .data_first, .data_last
  );

  {interpolator} u_interpolator (
    .clk, .rst_n, .word_valid(rd_data_valid), .word(rd_data), .word_odd(data_odd),
    .word_sample(data_sample), .word_first(data_first), .word_last(data_last), .fraction,
    .sample_valid, .sample_first, .sample_last, .sample_i, .sample_q
  );

  {derotator} u_derotator (
    .clk, .rst_n, .sample_valid, .sample_first, .sample_last, .sample_i, .sample_q,
    .phase, .frequency, .table_valid, .table_first, .product_valid, .product_first,
    .product_last, .rotated_valid, .rotated_first, .rotated_last, .rotated_i, .rotated_q
  );

  // a first sample is always a valid one
  {invariant}

endmodule
"""


def run(command, log, folder):
    with open(os.path.join(folder, log), 'w') as output:
        return subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT).returncode


def front(name, invariant, mutated=None, source=None):
    interpolator = 'finger_engine_interpolator'
    derotator = 'finger_engine_derotator'
    if source == 'finger_engine_interpolator.sv':
        interpolator = mutated
    elif source == 'finger_engine_derotator.sv':
        derotator = mutated
    statement = f'always_comb {invariant} (!sample_first || sample_valid);' if invariant else ''
    return FRONT.format(name=name, interpolator=interpolator, derotator=derotator, invariant=statement)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--broken', action='store_true')
    parser.add_argument('--out', default='build/mutant_proofs')
    options = parser.parse_args()
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)
    sources = [os.path.abspath(os.path.join(RTL, source)) for source in SOURCES]
    names = ['theta_next'] if options.broken else ['step_held', 'sample_q']

    # mutated copies and the fronts
    fronts = front('gold', None) + front('gold_check', 'assert') + front('gold_assume', 'assume')
    for name in names:
        source, enable, mutated, _, _ = MUTANTS[name]
        text = open(os.path.join(RTL, source)).read()
        if text.count(enable) != 1:
            print(f'FAIL mutant {name}: the enable block is not found once in {RTL}/{source}')
            return 1
        module = source[:-3]
        text = text.replace(enable, mutated).replace(f'module {module} (', f'module {module}_{name} (')
        with open(os.path.join(folder, f'{name}.sv'), 'w') as output:
            output.write(text)
        fronts += front(name, None, f'{module}_{name}', source)
        fronts += front(f'{name}_assume', 'assume', f'{module}_{name}', source)
    with open(os.path.join(folder, 'front.sv'), 'w') as output:
        output.write(fronts)
    read = 'read_slang ' + ' '.join(sources)

    # invariant of the unchanged front end
    with open(os.path.join(folder, 'invariant.sby'), 'w') as output:
        output.write(f"""[options]
mode prove

[engines]
abc pdr

[script]
{read} front.sv --top front_gold_check
zinit -all

[files]
front.sv
""")
    status = run(['sby', '-f', 'invariant.sby'], 'invariant.log', folder)
    if status != 0:
        print(f'FAIL invariant: sample_first without sample_valid is not disproved (sby exit {status}), '
              f'see {folder}/invariant.log')
        return 1
    print('PASS invariant: sample_first implies sample_valid in every state reached from zeros')

    # equivalence and its base case
    failed = 0
    for name in names:
        source, _, _, unmatched, assumed = MUTANTS[name]
        gold, gate = ('front_gold_assume', f'front_{name}_assume') if assumed else ('front_gold', f'front_{name}')
        with open(os.path.join(folder, f'{name}.unmatched'), 'w') as output:
            output.write(''.join(line + '\n' for line in unmatched))
        prepare = f"""{read} {name}.sv front.sv --top {gold} --top {gate}
proc
memory
opt_clean
async2sync
"""
        with open(os.path.join(folder, f'{name}_induction.ys'), 'w') as output:
            output.write(prepare + f"""equiv_make -blacklist {name}.unmatched {gold} {gate} equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct{' -set-assumes' if assumed else ''} -seq 5
equiv_status -assert
""")
        with open(os.path.join(folder, f'{name}_base.ys'), 'w') as output:
            output.write(prepare + f"""equiv_make -make_assert -blacklist {name}.unmatched {gold} {gate} equiv
hierarchy -top equiv
sat -seq 8 -prove-asserts -set-init-zero{' -set-assumes' if assumed else ''} -verify
""")
        induction = run(['yosys', '-q', '-l', f'{name}_induction.log', f'{name}_induction.ys'],
                        f'{name}_induction.out', folder)
        base = run(['yosys', '-q', '-l', f'{name}_base.log', f'{name}_base.ys'], f'{name}_base.out', folder)
        if induction == 0 and base == 0:
            print(f'PASS mutant {name}: equal outputs from a start of zeros under any inputs')
        else:
            failed = 1
            print(f'FAIL mutant {name}: induction exit {induction}, base case exit {base}, '
                  f'see {folder}/{name}_induction.log and {name}_base.log')
    print('MUTANT PROOFS ' + ('FAIL' if failed else 'PASS'))
    return failed


if __name__ == '__main__':
    sys.exit(main())
