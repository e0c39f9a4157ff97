#!/usr/bin/env python3
import argparse
import bisect
import os
import sys

REGISTERS = {'CARR_DIR': 0x002, 'CARR_REF': 0x003, 'CODE_STEP': 0x004}

# writes.hex header words of the landing window
WINDOW_WORDS = (7, 8)


def landing_window(folder, run):
    path = os.path.join(folder, run, 'writes.hex')
    words = [int(line, 16) for line in open(path) if not line.startswith('//')]
    return words[WINDOW_WORDS[0]], words[WINDOW_WORDS[1]]


def main():
    parser = argparse.ArgumentParser(description="Compare the bench's running-write outcomes with the partition ports.")
    parser.add_argument('--cases', required=True, help='case folder of the core period that the runs used')
    parser.add_argument('logs', nargs='+', help='bench runs with the partition probe, named RUN.log')
    args = parser.parse_args()
    failed = 0
    windows = []
    for log in args.logs:
        run = os.path.basename(log).removesuffix('.log')
        low, high = landing_window(args.cases, run)
        releases = []
        writes = {}
        rises = []
        reported = []
        for line in open(log):
            words = line.split()
            if line.startswith('PROBE release'):
                releases.append((int(words[3]), []))
            elif line.startswith('PROBE pair'):
                releases[-1][1].append(int(words[3]))
            elif line.startswith('PROBE write'):
                writes.setdefault((int(words[2]), int(words[3], 16), int(words[4], 16)), []).append(int(words[5]))
            elif line.startswith('PROBE ack'):
                rises.append(int(words[2]))
            elif line.startswith('WRITE '):
                channel = int(words[3])
                address = REGISTERS[words[4]]
                value = int(words[6], 16)
                cycle = int(words[9].rstrip(':'))
                landing = int(words[12])
                with_pair = "no pair in the write's cycle" not in line
                reported.append((channel, address, value, cycle, landing, with_pair))
        if not reported:
            print(f'{log}: no running write reported')
            failed += 1

        gaps = [after - before for _, pairs in releases for before, after in zip(pairs, pairs[1:])]
        if gaps:
            print(f'{log}: closest pair spacing at the partition ports {min(gaps)} core cycles, '
                  f'{100.0 * gaps.count(2) / len(gaps):.2f}% of {len(gaps)} at two')

        for channel, address, value, cycle, landing, with_pair in reported:
            seen = [port for port in writes.get((channel, address, value), []) if abs(port - cycle) < 40]
            if len(seen) != 1:
                print(f'{log}: channel {channel} register {address:03x} = {value:08x} not seen once at the ports')
                failed += 1
                continue
            port = seen[0]
            # Pairs count from the release of the links before the write.
            pairs = [pairs for start, pairs in releases if start <= port][-1]
            pair = bisect.bisect_right(pairs, port)
            pair_with = pair > 0 and pairs[pair - 1] == port
            rise = rises[bisect.bisect_right(rises, port)]
            window = rise - pairs[pair] + 1
            windows.append(window)
            state = 'agrees' if (port, pair, pair_with) == (cycle, landing, with_pair) else 'DIFFERS'
            inside = low <= window <= high
            print(f'{log}: channel {channel} {address:03x} at the ports in cycle {port}, landing pair {pair}, '
                  f'{"a pair" if pair_with else "no pair"} in the cycle, reg_ack {window} cycles after the landing '
                  f'pair{"" if inside else f" OUTSIDE {low} to {high}"}; the bench {state}')
            failed += state != 'agrees' or not inside
    if windows:
        print(f'landing pair {min(windows)} to {max(windows)} core cycles before the reg_clk edge at which reg_ack rises')
    if failed or not windows:
        sys.exit(f'{failed} running writes differ from the partition ports or lie outside their window')


if __name__ == '__main__':
    main()
