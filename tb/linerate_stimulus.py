#!/usr/bin/env python3
import argparse
import random
import zlib


def main():
    parser = argparse.ArgumentParser(
        description="Writes back-to-back frames on all eight ports for testbench throughput runs. "
                    "The frames have a valid FCS but no routable content.")
    parser.add_argument("output")
    parser.add_argument("--microseconds", type=float, default=1000.0, help="traffic length")
    parser.add_argument("--start", type=float, default=60.0, help="first frame, us after reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minimum", type=int, default=64)
    parser.add_argument("--maximum", type=int, default=1518)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    payload = bytes(generator.randrange(256) for _ in range(arguments.maximum))
    with open(arguments.output, "w") as stimulus:
        stimulus.write(f"case linerate {arguments.seed}\n")
        for port in range(8):
            stimulus.write(f"ppm {port} {generator.uniform(-100, 100):.3f}\n")
            stimulus.write(f"drift {port} {generator.uniform(-50, 50):.3f}\n")
        # Every frame of a port has the same AT, so the port sends back to
        # back with the 12-byte gap from that time on.
        start = arguments.start * 1000.0
        budget = arguments.microseconds * 1000.0 / 8.0
        for port in range(8):
            used = 0.0
            index = 0
            while True:
                length = generator.randint(arguments.minimum, arguments.maximum)
                if used + length + 20 > budget:
                    break
                used += length + 20
                body = bytes([2, 0, 0, 0, 0, 1, 2, 0, 0, 0, 0, port, 8, 0])
                body += bytes([index & 0xFF]) + payload[: length - 19]
                frame = body + zlib.crc32(body).to_bytes(4, "little")
                stimulus.write(f"frame {port} {start:.0f} - {frame.hex()}\n")
                index += 1
        stimulus.write(f"end {start + arguments.microseconds * 1000.0:.0f}\n")


if __name__ == "__main__":
    main()
