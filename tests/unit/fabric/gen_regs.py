"""Register traffic for the fabric unit test, with the value every read must return."""

import argparse
import random

ID_VALUE = 0x44525831
THRESHOLD_RESET = 128
MAPPED = list(range(0x000, 0x040, 4))


class RegisterFile:
    def __init__(self):
        self.arm = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.threshold = THRESHOLD_RESET
        self.carrier = 0
        self.rate = 0
        self.status = [0] * 9

    def write(self, addr, data, strobe):
        word = addr >> 2
        mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                mask |= 0xFF << (8 * lane)
        data &= mask

        def merge(old, width):
            field = (1 << width) - 1
            return (old & ~mask & field) | (data & field)

        if word == 1:
            self.arm = merge(self.arm, 1)
        elif word == 3:
            self.irq_status &= ~(data & 0x1F)
        elif word == 4:
            self.irq_enable = merge(self.irq_enable, 5)
        elif word == 5:
            self.threshold = merge(self.threshold, 8)
        elif word == 6:
            self.carrier = merge(self.carrier, 16)
        elif word == 7:
            self.rate = merge(self.rate, 24)

    def read(self, addr):
        word = addr >> 2
        table = {
            0: ID_VALUE,
            1: self.arm,
            2: self.status[0],
            3: self.irq_status,
            4: self.irq_enable,
            5: self.threshold,
            6: self.carrier,
            7: self.rate,
        }
        if word in table:
            return table[word]
        if 8 <= word < 16:
            return self.status[word - 7]
        return 0

    def irq(self):
        return int(self.irq_status & self.irq_enable != 0)


def random_status(rng):
    armed, busy, bist = (rng.getrandbits(1) for _ in range(3))
    status = armed | busy << 1 | bist << 2 | rng.getrandbits(3) << 4
    return [status,
            rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16),
            rng.getrandbits(17), rng.getrandbits(26), rng.getrandbits(21), rng.getrandbits(28)]


def random_address(rng):
    roll = rng.random()
    if roll < 0.8:
        base = rng.choice(MAPPED)
    else:
        base = rng.randrange(0x040, 0x1000, 4)
    return base | rng.randrange(4) if rng.random() < 0.1 else base


# one step a line, values in hexadecimal:
#   S status packets misses drops sats dist scale cands exps   core status inputs
#   W addr data strobe order gap   order 0 sends AW and W together, 1 AW first, 2 W first
#   R addr expected
#   E mask                         flip these event toggles
#   I level                        irq_o once the interrupt has settled
def generate(seed, steps):
    rng = random.Random(seed)
    model = RegisterFile()
    lines = []

    model.status = random_status(rng)
    lines.append("S " + " ".join(f"{value:x}" for value in model.status))

    for addr in MAPPED:
        lines.append(f"R {addr:x} {model.read(addr):x}")

    for _ in range(steps):
        roll = rng.random()
        if roll < 0.05:
            model.status = random_status(rng)
            lines.append("S " + " ".join(f"{value:x}" for value in model.status))
        elif roll < 0.20:
            mask = rng.randrange(1, 32)
            model.irq_status |= mask
            lines.append(f"E {mask:x}")
        elif roll < 0.60:
            addr = random_address(rng)
            data = rng.getrandbits(32)
            strobe = 0xF if rng.random() < 0.7 else rng.randrange(16)
            order = rng.randrange(3)
            gap = rng.randrange(1, 4) if order else 0
            model.write(addr, data, strobe)
            lines.append(f"W {addr:x} {data:x} {strobe:x} {order} {gap}")
        else:
            addr = random_address(rng)
            lines.append(f"R {addr:x} {model.read(addr):x}")
        lines.append(f"I {model.irq()}")

    for addr in MAPPED:
        lines.append(f"R {addr:x} {model.read(addr):x}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.out, "w") as stream:
        stream.write("\n".join(generate(args.seed, args.steps)) + "\n")


if __name__ == "__main__":
    main()
