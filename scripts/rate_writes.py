#!/usr/bin/env python3
import argparse
import bisect
import sys

REGISTERS = {'CARR_DIR': 0x002, 'CARR_REF': 0x003, 'CODE_STEP': 0x004}


def main():
    parser = argparse.ArgumentParser(description="Compare the bench's running-write outcomes with the partition ports.")
    parser.add_argument('logs', nargs='+', help='bench runs with the partition probe')
    args = parser.parse_args()
    failed = 0
    windows = []
    for log in args.logs:
        pairs = []
        writes = {}
        acks = []
        reported = []
        for line in open(log):
            words = line.split()
            if line.startswith('PROBE pair'):
                pairs.append(int(words[3]))
            elif line.startswith('PROBE write'):
                writes.setdefault((int(words[2]), int(words[3], 16), int(words[4], 16)), []).append(int(words[5]))
            elif line.startswith('PROBE ack'):
                acks.append(int(words[2]))
            elif line.startswith('WRITE '):
                channel = int(words[3])
                address = REGISTERS[words[4]]
                value = int(words[6], 16)
                cycle = int(words[9].rstrip(':'))
                landing = int(words[12])
                with_pair = "no pair in the write's cycle" not in line
                reported.append((channel, address, value, cycle, landing, with_pair))

        # reg_ack is sampled a reg_clk period after it rises.
        rises = [ack - 2 for ack in acks]
        for channel, address, value, cycle, landing, with_pair in reported:
            seen = [port for port in writes.get((channel, address, value), []) if abs(port - cycle) < 40]
            if len(seen) != 1:
                print(f'{log}: channel {channel} register {address:03x} = {value:08x} not seen once at the ports')
                failed += 1
                continue
            port = seen[0]
            pair = bisect.bisect_right(pairs, port)
            pair_with = pair > 0 and pairs[pair - 1] == port
            rise = rises[bisect.bisect_right(rises, port)]
            window = rise - pairs[pair] + 1
            windows.append(window)
            state = 'agrees' if (port, pair, pair_with) == (cycle, landing, with_pair) else 'DIFFERS'
            print(f'{log}: channel {channel} {address:03x} at the ports in cycle {port}, landing pair {pair}, '
                  f'{"a pair" if pair_with else "no pair"} in the cycle, reg_ack {window} cycles after the landing '
                  f'pair; the bench {state}')
            failed += state != 'agrees'
    if windows:
        print(f'landing pair {min(windows)} to {max(windows)} core cycles before the reg_clk edge at which reg_ack rises')
    if failed or not windows:
        sys.exit(f'{failed} running writes differ from the partition ports')


if __name__ == '__main__':
    main()
