"""Reference model of the interference statistics top level, and the writer of its test cases."""

import argparse
import os
import random
import sys

import ise_model
from ise_model import Beat, SliceModel

# SIZES
CELLS = 8
TABLE_ENTRIES = 64

# TOP REGISTERS
TOP_ID = 0x000
TOP_CTRL = 0x004
TOP_STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
DUCT_CFG = 0x014
MERGE_CFG = 0x018

TOP_ID_VALUE = 0x15E57001
TOP_RESET = {TOP_CTRL: 0x00000007, IRQ_ENABLE: 0, DUCT_CFG: 0x00060100, MERGE_CFG: 0x04000010}
TOP_MASKS = {TOP_CTRL: 0x00000007, IRQ_ENABLE: 0x00000003, DUCT_CFG: 0x000FFFFF, MERGE_CFG: 0xFFFF00FF}

IRQ_DUCTING = 1
IRQ_NB_MERGED = 2

OKAY = 0
SLVERR = 2
DECERR = 3

# REPORT WORD KINDS
WORD_RECORD0 = 0
WORD_RECORD1 = 1
WORD_HIT = 2
WORD_DUCTING = 3
WORD_SLOPE = 4


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# REPORT WORDS
def record_words(cell, words):
    """Report words of one slice dump, with the cell number that the hub writes into word 0."""
    result = []
    for index, word in enumerate(words):
        if index % 2 == 0:
            result.append((WORD_RECORD0, word | cell << 120))
        else:
            result.append((WORD_RECORD1, word))
    return result


def hit_word(cell, carrier, prb, symbol, power, count, mask, entry, new_entry):
    return (cell | carrier << 3 | prb << 5 | symbol << 14 | (power & 0x3FF) << 18
            | count << 28 | mask << 36 | entry << 44 | int(new_entry) << 50)


def ducting_word(carrier, mask, ended=False):
    return carrier | mask << 2 | bin(mask).count("1") << 10 | int(ended) << 14


def slope_word(cell, carrier, used, slope, mean):
    return cell | carrier << 3 | (used & 0xF) << 5 | (slope & 0xFFFF) << 9 | (mean & 0x3FF) << 25


# COLLECTOR
class Collector:
    """Ducting detector over the cells and carriers, and the merge table of narrowband hits."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.duct_mask = [0] * ise_model.CARRIERS
        self.entries = [None] * TABLE_ENTRIES
        self.raised = 0

    def valid_count(self):
        return sum(entry is not None for entry in self.entries)

    def merge_hit(self, cell, carrier, prb, symbol, power, count):
        chosen = None
        for index, entry in enumerate(self.entries):
            if entry is not None and entry["carrier"] == carrier and entry["prb"] == prb:
                chosen = index
                break
        if chosen is not None:
            entry = self.entries[chosen]
            cells_before = bin(entry["mask"]).count("1")
            entry["mask"] |= 1 << cell
            entry["age"] = 0
            if cells_before < 2 <= bin(entry["mask"]).count("1"):
                self.raised |= IRQ_NB_MERGED
            new_entry = False
        else:
            free = [index for index, entry in enumerate(self.entries) if entry is None]
            if free:
                chosen = free[0]
            else:
                oldest = max(entry["age"] for entry in self.entries)
                chosen = min(index for index, entry in enumerate(self.entries) if entry["age"] == oldest)
            self.entries[chosen] = {"carrier": carrier, "prb": prb, "mask": 1 << cell, "age": 0}
            new_entry = True
        mask = self.entries[chosen]["mask"]
        return hit_word(cell, carrier, prb, symbol, power, count, mask, chosen, new_entry)

    def apply_slope(self, cell, carrier, slope, threshold, minimum_cells):
        """Returns the ducting word, start or end, that the slope causes, or None."""
        if carrier >= ise_model.CARRIERS:
            return None
        cells_before = bin(self.duct_mask[carrier]).count("1")
        if slope >= threshold:
            self.duct_mask[carrier] |= 1 << cell
        else:
            self.duct_mask[carrier] &= ~(1 << cell)
        cells_after = bin(self.duct_mask[carrier]).count("1")
        if cells_after == minimum_cells and cells_before < minimum_cells:
            self.raised |= IRQ_DUCTING
            return ducting_word(carrier, self.duct_mask[carrier])
        if cells_before == minimum_cells and cells_after < minimum_cells:
            return ducting_word(carrier, self.duct_mask[carrier], ended=True)
        return None

    def age_tick(self, age_limit):
        for index, entry in enumerate(self.entries):
            if entry is None:
                continue
            entry["age"] = min(255, entry["age"] + 1)
            if entry["age"] > age_limit:
                self.entries[index] = None


# TOP LEVEL
class TopModel:
    """Eight slices, the collector, the report formatter and the register file."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.slices = [SliceModel() for _ in range(CELLS)]
        self.collector = Collector()
        self.words = []
        self.reset_configuration()
        self.core_reset()

    def reset_configuration(self):
        self.registers = dict(TOP_RESET)
        self.irq_status = 0

    def core_reset(self):
        for model in self.slices:
            model.reset()
        self.collector.reset()
        self.words = []

    # events in the order that the collector takes them
    def collect(self, cell):
        model = self.slices[cell]
        control = self.registers[TOP_CTRL]
        for event in model.hits:
            if control & 4:
                self.words.append((WORD_HIT, self.collector.merge_hit(
                    cell, field(event, 44, 2), field(event, 35, 9), field(event, 31, 4),
                    field(event, 21, 10), field(event, 13, 8))))
        for event in model.slopes:
            if control & 2:
                carrier = field(event, 44, 2)
                slope = signed(field(event, 24, 16), 16)
                duct = self.registers[DUCT_CFG]
                ducting = self.collector.apply_slope(cell, carrier, slope, signed(duct, 16), field(duct, 16, 4))
                self.words.append((WORD_SLOPE, slope_word(cell, carrier, field(event, 40, 4), slope,
                                                          field(event, 14, 10))))
                if ducting is not None:
                    self.words.append((WORD_DUCTING, ducting))
        model.hits = []
        model.slopes = []
        self.irq_status |= self.collector.raised
        self.collector.raised = 0

    def pending_cells(self):
        return [cell for cell, model in enumerate(self.slices) if model.hits or model.slopes]

    def beat(self, cell, beat):
        self.slices[cell].accept(beat)

    def age_tick(self):
        if self.registers[MERGE_CFG] >> 16:
            self.collector.age_tick(self.registers[MERGE_CFG] & 0xFF)

    # REGISTER FILE
    def read(self, address):
        address &= 0xFFC
        if address < 0x100:
            if address == TOP_ID:
                return TOP_ID_VALUE, OKAY
            if address == TOP_STATUS:
                return 1 | 0xFF << 8 | self.collector.valid_count() << 16, OKAY
            if address == IRQ_STATUS:
                return self.irq_status, OKAY
            return self.registers.get(address, 0), OKAY
        if address >= 0x900:
            return 0, DECERR
        cell = (address >> 8) - 1
        return self.cell_read(cell, (address >> 2) & 0x3F), OKAY

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address < 0x100:
            byte_mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
            if address == IRQ_STATUS:
                self.irq_status &= ~(data & byte_mask)
            elif address in TOP_MASKS:
                merged = (self.registers[address] & ~byte_mask) | (data & byte_mask)
                self.registers[address] = merged & TOP_MASKS[address]
            return OKAY
        if address >= 0x900:
            return DECERR
        if strobe != 0xF:
            return SLVERR
        cell = (address >> 8) - 1
        word = (address >> 2) & 0x3F
        if word == ise_model.REG_DUMP and data & 1:
            self.words.extend(record_words(cell, self.slices[cell].dump()))
        else:
            self.slices[cell].write(word, data)
        return OKAY

    def cell_read(self, cell, word):
        model = self.slices[cell]
        if word == ise_model.REG_ID:
            if self.lanes is None:
                raise ValueError("the ID register needs --lanes, the LANES of ise_pkg")
            return ise_model.id_value(self.lanes)
        if word in ise_model.WRITE_MASKS:
            return model.registers[word]
        if word == ise_model.REG_STATUS:
            return 1
        if word in ise_model.COUNTER_REGS:
            return model.read_counter(word)
        return 0

    def irq(self):
        return bool(self.irq_status & self.registers[IRQ_ENABLE])


# TEST CASES
OP_BEAT = 0x01
OP_CELL_WRITE = 0x02
OP_TOP_WRITE = 0x03
OP_WAIT = 0x04
OP_WAIT_IDLE = 0x05
OP_CELL_READ = 0x06
OP_TOP_READ = 0x07
OP_WAIT_DUMPS = 0x08
OP_END = 0xFF
END_KIND = 0xF


class CaseWriter:
    """Drives the model with a scenario and records the bench's stimulus and the expected report."""

    def __init__(self, lanes, seed):
        self.model = TopModel(lanes)
        self.random = random.Random(seed)
        self.lines = []
        self.expected = []

    def _line(self, op, value):
        self.lines.append(op << 248 | value)

    def settle(self, quiet=0):
        pending = self.model.pending_cells()
        if len(pending) > 1:
            raise RuntimeError(f"cells {pending} raise events in one step, so their order is not fixed")
        for cell in pending:
            self.model.collect(cell)
        self._flush_words()
        self._line(OP_WAIT_IDLE, quiet)

    def _flush_words(self):
        self.expected.extend(self.model.words)
        self.model.words = []

    def beat(self, cell, data, carrier, symbol, prb, stream, re_type, last):
        self.model.beat(cell, Beat(data, carrier, symbol, prb, stream, re_type, last))
        self._line(OP_BEAT, cell << 240 | carrier << 238 | symbol << 234 | prb << 225
                   | stream << 221 | re_type << 219 | int(last) << 218 | data)

    def prb(self, cell, carrier, symbol, prb, re_type, streams, amplitude, noise=True, odd=False, data=None):
        beats = 2 * streams - (1 if odd else 0)
        first_stream = self.random.randrange(16)
        for index in range(beats):
            if data is not None:
                beat_value = data
            elif noise:
                beat_value = ise_model.beat_data([(self.random.randint(-amplitude, amplitude),
                                                   self.random.randint(-amplitude, amplitude))
                                                  for _ in range(ise_model.RES_PER_BEAT)])
            else:
                beat_value = ise_model.beat_data([(amplitude, 0)] * ise_model.RES_PER_BEAT)
            self.beat(cell, beat_value, carrier, symbol, prb, (first_stream + index // 2) % 16,
                      re_type, index == beats - 1)

    # low, high and high again: one hit with NB_PERSIST 1, NB_MARGIN 4, K_FAST 1 and K_SLOW 8
    def hit(self, cell, carrier, prb, symbol):
        for amplitude in (64, 640, 640):
            self.prb(cell, carrier, symbol, prb, 0, 1, amplitude, noise=False)

    def slot(self, cell, carrier, prb, symbols, step):
        amplitude = 300.0
        for symbol in range(symbols):
            self.prb(cell, carrier, symbol, prb, 0, 1, int(amplitude), noise=False)
            amplitude = amplitude * (100.0 + step) / 100.0

    def cell_write(self, cell, word, value):
        self.model.write(0x100 * (cell + 1) + 4 * word, value)
        self._line(OP_CELL_WRITE, cell << 240 | word << 232 | value)

    def top_write(self, address, value):
        self.model.write(address, value)
        self._line(OP_TOP_WRITE, address << 32 | value)

    def cell_read(self, cell, word):
        value, _ = self.model.read(0x100 * (cell + 1) + 4 * word)
        self._line(OP_CELL_READ, cell << 240 | word << 232 | value)

    def top_read(self, address):
        value, _ = self.model.read(address)
        self._line(OP_TOP_READ, address << 32 | value)

    def dump(self, cell):
        self.cell_write(cell, ise_model.REG_DUMP, 1)
        self._flush_words()
        self._line(OP_WAIT_DUMPS, 0)

    def finish(self):
        self._line(OP_END, 0)
        self.expected.append((END_KIND, 0))


def mixed_case(writer):
    """Merged hits, ducting over two cells, noise PRBs of every beat pattern, counters and two dumps."""
    writer.top_write(DUCT_CFG, 0x00020100)
    writer.top_write(IRQ_ENABLE, 0x3)
    for cell in (0, 1, 2):
        writer.cell_write(cell, ise_model.REG_NB, 0x00010004)
        writer.cell_write(cell, ise_model.REG_AVG, 0x00000801)
        writer.cell_write(cell, ise_model.REG_POOL, 0)
    writer.cell_write(3, ise_model.REG_HIST, 0x20134100)
    writer.cell_write(3, ise_model.REG_AVG, 0x00000502)

    # MERGED HITS
    writer.hit(0, 1, 100, 3)
    writer.settle()
    writer.hit(2, 1, 100, 3)
    writer.settle()
    writer.hit(1, 0, 5, 3)
    writer.settle()

    # DUCTING ON CARRIER 2
    writer.slot(0, 2, 50, 5, 30)
    writer.settle(60)
    writer.cell_write(0, ise_model.REG_PROFILE, 1)
    writer.settle()
    writer.slot(1, 2, 50, 5, 25)
    writer.settle(60)
    writer.cell_write(1, ise_model.REG_PROFILE, 1)
    writer.settle()

    # NOISE PRBS IN CELL 3
    full_scale = ise_model.beat_data([(-32768, -32768)] * ise_model.RES_PER_BEAT)
    writer.prb(3, 1, 7, 9, 0, 16, 2000)
    writer.prb(3, 1, 7, 9, 1, 16, 300)
    writer.prb(3, 0, 7, 272, 0, 16, 30000)
    writer.prb(3, 2, 7, 0, 0, 5, 100, odd=True)
    writer.prb(3, 2, 7, 1, 1, 1, 0, data=full_scale)
    writer.prb(3, 0, 7, 11, 2, 2, 500)
    writer.prb(3, 3, 7, 11, 0, 2, 500)
    writer.prb(3, 0, 7, 300, 0, 2, 500)
    for index in range(6):
        writer.prb(3, index % 3, 8, 40 + index, index % 2, 16, 50 << index)
    writer.settle()

    # REGISTERS
    for word in (ise_model.REG_BEAT_COUNT, ise_model.REG_RECORD_COUNT, ise_model.REG_DROP_COUNT):
        writer.cell_read(3, word)
    writer.cell_read(0, ise_model.REG_HIT_COUNT)
    writer.cell_read(1, ise_model.REG_HIT_COUNT)
    writer.top_read(TOP_STATUS)
    writer.top_read(IRQ_STATUS)
    writer.top_read(DUCT_CFG)

    # DUMPS
    writer.dump(3)
    writer.dump(0)
    writer.finish()


def table_case(writer):
    """The merge table filled past its 64 entries, merges across cells, and the enables cleared."""
    writer.top_write(IRQ_ENABLE, 0x2)
    for cell in range(CELLS):
        writer.cell_write(cell, ise_model.REG_NB, 0x00010004)
        writer.cell_write(cell, ise_model.REG_AVG, 0x00000801)
        writer.cell_write(cell, ise_model.REG_POOL, 0)

    # FILLING AND REPLACEMENT
    for cell in range(CELLS):
        for index in range(9):
            writer.hit(cell, cell % 3, 20 + 9 * cell + index, 1 + index % 4)
        if cell in (2, 5):
            writer.hit(cell, 0, 21, 6)
        writer.settle()
    writer.top_read(TOP_STATUS)
    writer.top_read(IRQ_STATUS)
    writer.top_write(IRQ_STATUS, 0x2)
    writer.top_read(IRQ_STATUS)

    # MERGE_ENABLE CLEARED
    writer.top_write(TOP_CTRL, 0x3)
    writer.hit(6, 1, 100, 2)
    writer.hit(6, 2, 200, 2)
    writer.settle()
    writer.top_read(TOP_STATUS)
    writer.top_write(TOP_CTRL, 0x7)
    writer.hit(7, 1, 100, 2)
    writer.hit(7, 0, 92, 2)
    writer.settle()

    # DUCT_ENABLE CLEARED
    writer.top_write(TOP_CTRL, 0x5)
    writer.cell_write(0, ise_model.REG_PROFILE, 1)
    writer.settle()
    writer.top_write(TOP_CTRL, 0x7)
    writer.cell_write(1, ise_model.REG_PROFILE, 1)
    writer.settle()
    writer.top_read(TOP_STATUS)
    writer.cell_read(7, ise_model.REG_HIT_COUNT)
    writer.dump(7)
    writer.finish()


CASES = {"top_mixed": mixed_case, "top_table": table_case}


def write_case(directory, name, scenario, lanes, seed):
    writer = CaseWriter(lanes, seed)
    scenario(writer)
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    command = "python3 model/ise_top_model.py --cases tests/cases"
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        handle.write(f"// Generated by model/ise_top_model.py from the reference model; rebuild with: {command}\n")
        for line in writer.lines:
            handle.write(f"{line:064x}\n")
    with open(os.path.join(folder, "report.hex"), "w") as handle:
        handle.write(f"// Generated by model/ise_top_model.py from the reference model; rebuild with: {command}\n")
        for kind, data in writer.expected:
            handle.write(f"{kind:x}{data:032x}\n")
    return len(writer.lines), len(writer.expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", metavar="DIR", required=True, help="folder for the top_* case files")
    parser.add_argument("--lanes", type=int, help="LANES of ise_pkg, for cases that read the cell ID register")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    for name, scenario in CASES.items():
        lines, words = write_case(arguments.cases, name, scenario, arguments.lanes, arguments.seed)
        print(f"{name}: {lines} stimulus lines, {words} report words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
