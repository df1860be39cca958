"""Stimulus of the SRAM benches: clock edges, port 0 operations and checks."""

from spice import BITS, CELL, MACROS, CORNERS, Wave

PATTERN = 0x0F0F0F0F


def word(value, bit):
    return (value >> bit) & 1


class Bench:
    """Clock cycles with one port 0 operation each; inputs change at the falling edge before."""

    def __init__(self, macro, corner, period, clock_slew, input_slew, start=2.0):
        self.macro = macro
        self.corner = corner
        self.vdd = CORNERS[corner][1]
        self.info = MACROS[macro]
        self.address_bits = self.info["words"].bit_length() - 1
        self.period = period
        self.clock_slew = clock_slew
        self.input_slew = input_slew
        self.rises = []
        self.falls = []
        self.next_rise = start
        self.signals = {}
        self.moves = {}

    def cycle(self, high=None, low=None):
        high = self.period / 2 if high is None else high
        low = self.period - high if low is None else low
        rise = self.next_rise
        self.rises.append(rise)
        self.falls.append(rise + high)
        self.next_rise = rise + high + low
        return len(self.rises) - 1

    def set(self, name, level, cycle, offset=None):
        """Level of an input for a cycle. With an offset the change comes that long before
        the cycle's rising edge (negative: after it), otherwise at the falling edge before."""
        if offset is None:
            at = self.falls[cycle - 1] if cycle > 0 else self.rises[0] - 1.0
        else:
            at = self.rises[cycle] - offset
        self.moves.setdefault(name, []).append((at, level))

    def operation(self, cycle, select=True, write=False, address=0, data=0, mask=0xF, skip=()):
        v = self.vdd
        if "csb0" not in skip:
            self.set("csb0", 0 if select else v, cycle)
        if "web0" not in skip:
            self.set("web0", 0 if write else v, cycle)
        if "addr0" not in skip:
            for bit in range(self.address_bits):
                self.set(f"addr0[{bit}]", v * word(address, bit), cycle)
        if "din0" not in skip:
            for bit in range(BITS):
                self.set(f"din0[{bit}]", v * word(data, bit), cycle)
        if "wmask0" not in skip:
            for bit in range(4):
                self.set(f"wmask0[{bit}]", v * word(mask, bit), cycle)

    def waves(self):
        clock = Wave(0.0)
        for rise, fall in zip(self.rises, self.falls):
            clock.to(rise, self.vdd, self.clock_slew)
            clock.to(fall, 0.0, self.clock_slew)
        waves = {"clk0": clock}
        for name, moves in self.moves.items():
            moves = sorted(moves)
            wave = Wave(moves[0][1])
            level = moves[0][1]
            for at, new in moves[1:]:
                if new != level:
                    wave.to(at, new, self.input_slew)
                    level = new
            waves[name] = wave
        return waves

    def statics(self):
        values = {"csb1": self.vdd, "clk1": 0.0}
        for bit in range(self.address_bits):
            values[f"addr1[{bit}]"] = 0.0
        return values

    def initial(self, full=False):
        """Row 0 holds PATTERN and the last row its complement in every column.

        The bench starts from these levels alone (uic), and the word line drivers pass a
        pulse to every row before their inputs settle. Bit lines start precharged and word
        lines low, so that the pulse reads the kept rows instead of writing them."""
        levels = {}
        columns = BITS * self.info["mux"]
        for column in range(columns):
            for line in ("bl_0", "br_0", "bl_1", "br_1"):
                levels[f"xsram.xbank0.{line}_{column}"] = self.vdd
        for row in range(self.info["rows"]):
            levels[f"xsram.xbank0.wl_0_{row}"] = 0.0
            levels[f"xsram.xbank0.wl_1_{row}"] = 0.0
        rows = [(0, PATTERN), (self.info["rows"] - 1, ~PATTERN)]
        if full:
            # the reduced netlist loads its bit lines as if every removed cell held 0
            rows = [(row, 0) for row in range(1, self.info["rows"] - 1)] + rows
        for row, value in rows:
            for column in range(columns):
                bit = word(value, column // self.info["mux"])
                cell = CELL.format(row=row, column=column)
                levels[cell + ".q"] = self.vdd * bit
                levels[cell + ".q_bar"] = self.vdd * (1 - bit)
        return levels

    @property
    def top_address(self):
        return (1 << self.address_bits) - 1
