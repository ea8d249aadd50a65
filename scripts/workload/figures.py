#!/usr/bin/env python3
import re
import sys

BUDGET = 9000
CLOCK_HZ = 100e6
WINDOW_BEATS = 4096

CASE = re.compile(r'^case tests/cases/workload: (\d+) beats, (\d+) windows, exact matching$')
WINDOW = re.compile(r'^window (\d+) last tag (\d+): beats from core cycle (\d+) to (\d+), WINDOW_CYCLES (\d+)$')
RECEIVED = re.compile(r'^windows received (\d+), cut by reset (\d+), longest first-to-last beat (\d+) cycles, '
                      r'WINDOW_CYCLES_MAX (\d+)$')
FIRST = re.compile(r'^first window: (\d+) beats compared with first_window.hex, (\d+) differ$')
FIGURE = re.compile(r'^FIGURE (\w+) (\d+)$')


class Unreadable(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Unreadable(text)


def one(pattern, lines, what):
    found = [match for match in map(pattern.match, lines) if match]
    need(len(found) == 1, f'{len(found)} lines of {what}, expected 1')
    return [int(value) for value in found[0].groups()]


def read(path):
    with open(path) as log:
        lines = [line.rstrip('\n') for line in log]

    # verdict
    bench = [line for line in lines if line and not line.startswith(('- ', 'SIGNOFF'))]
    need(bench and bench[-1] == 'BENCH PASS', 'the bench did not end with BENCH PASS')
    need(not any('BENCH FAIL' in line or '%Error' in line for line in lines),
         'the log holds an error')

    beats, expected = one(CASE, lines, 'the workload case')
    need(expected > 0, 'the case expects no window')

    # one line per window, in order
    windows = [[int(value) for value in match.groups()] for match in map(WINDOW.match, lines) if match]
    need(len(windows) == expected, f'{len(windows)} window lines, the case expects {expected} windows')
    for number, (index, tag, first, last, cycles) in enumerate(windows):
        need(index == number, f'window line {number} is numbered {index}')
        need(last - first >= WINDOW_BEATS - 1, f'window {index} sent its beats in {last - first + 1} cycles')
    for before, after in zip(windows, windows[1:]):
        need(after[2] > before[3] and after[1] == (before[1] + 1) % 1024,
             f'window {after[0]} does not follow window {before[0]}')

    received, cut, span, cycles_max = one(RECEIVED, lines, 'windows received')
    need(received == expected and cut == 0, f'{received} windows received, {cut} cut by reset')
    times = [window[4] for window in windows]
    need(cycles_max == max(times), f'WINDOW_CYCLES_MAX {cycles_max} against {max(times)} read')

    compared, differ = one(FIRST, lines, 'the first window')
    need(compared == WINDOW_BEATS and differ == 0, f'first window: {compared} beats compared, {differ} differ')

    figures = {}
    for match in map(FIGURE.match, lines):
        if match:
            need(match[1] not in figures, f'FIGURE {match[1]} printed twice')
            figures[match[1]] = int(match[2])
    for name in ('window_cycles', 'dropped_echoes', 'cycles'):
        need(name in figures, f'no FIGURE {name}')
    need(figures['window_cycles'] == cycles_max, 'FIGURE window_cycles is not WINDOW_CYCLES_MAX')
    return beats, windows, figures


def show(path, beats, windows, figures):
    times = [window[4] for window in windows]
    print(f'workload log {path}: {beats} beats, {len(windows)} windows, {figures["cycles"]:,} core cycles')
    print()
    print('window  last tag  first beat  last beat  WINDOW_CYCLES  after previous start  after previous end')
    previous = None
    spacings = []
    for index, tag, first, last, cycles in windows:
        start = end = ''
        if previous:
            spacings.append(first - previous[0])
            start = f'{first - previous[0]:,}'
            end = f'{first - previous[1]:,}'
        print(f'{index:6}  {tag:8}  {first:10,}  {last:9,}  {cycles:13,}  {start:>20}  {end:>18}')
        previous = (first, last)
    print()
    mean = sum(times) / len(times)
    longest = max(times)
    print(f'window time: minimum {min(times):,}, mean {mean:,.1f}, maximum {longest:,} cycles '
          f'against {BUDGET:,} ({BUDGET - longest:,} to spare)')
    print(f'pulse rate at the longest window time: {CLOCK_HZ / longest / 1e3:.2f} kHz')
    if spacings:
        print(f'closest window starts: {min(spacings):,} cycles apart ({CLOCK_HZ / min(spacings) / 1e3:.2f} kHz)')
    print(f'echoes dropped: {figures["dropped_echoes"]}')
    print(f'first window: {WINDOW_BEATS:,} beats ({2 * WINDOW_BEATS:,} beams) equal to the model, '
          f'{len(windows)} windows equal to the model by CRC-32')


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: figures.py WORKLOAD_LOG')
    path = sys.argv[1]
    try:
        beats, windows, figures = read(path)
    except (OSError, Unreadable) as error:
        print(f'workload: FAIL, cannot read {path}: {error}')
        sys.exit(1)
    show(path, beats, windows, figures)


if __name__ == '__main__':
    main()
