# Packet-level reference model of jura_dsp

from collections import deque

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
DMEM_WORDS = 2048
CMEM_WORDS = 256
CMEM_FIRST_WORD = 0x800

# A packet leaves W as the third packet after it leaves R, so its write-back
# is seen by packets four or more places behind it. Stalls and gaps freeze the
# whole pipeline and never change results, so the model counts packets only.
WRITE_BACK_DELAY = 3


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def round16(value):
    return (value + (1 << 15)) >> 16


def shift_right_rounded(value, count):
    if count == 0:
        return value
    return (value + (1 << (count - 1))) >> count


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def address_bits(length):
    if length <= 1:
        return 0
    return (length - 1).bit_length()


def next_address(address, length, mode, step):
    if mode == 0:
        return address
    if mode == 1:
        return (address + step) % DMEM_WORDS
    bits = address_bits(length)
    size = 1 << bits
    base = address & ~(size - 1)
    offset = address & (size - 1)
    if mode == 2:
        total = offset + step
        if total >= length:
            total -= length
        if total < 0:
            total += length
        return base + total % size
    forward = (bit_reverse(offset, bits) + step) % size
    return base + bit_reverse(forward, bits)


def coefficient_step(pointer, base, length, direction):
    if direction == 1:
        if (pointer + 1) % CMEM_WORDS == (base + length) % CMEM_WORDS:
            return base
        return (pointer + 1) % CMEM_WORDS
    if direction == 2:
        if pointer == base:
            return (base + length - 1) % CMEM_WORDS
        return (pointer - 1) % CMEM_WORDS
    return pointer


def dual_products(x, y, cross):
    x_high = signed(x >> 16, 16)
    x_low = signed(x, 16)
    y_high = signed(y >> 16, 16)
    y_low = signed(y, 16)
    if cross:
        return 2 * x_high * y_low, 2 * x_low * y_high
    return 2 * x_high * y_high, 2 * x_low * y_low


def pack_halves(a, b):
    high, high_saturated = saturate(round16(a), 16)
    low, low_saturated = saturate(round16(b), 16)
    word = ((high & MASK16) << 16) | (low & MASK16)
    return word, high_saturated or low_saturated


class JuraModel:
    def __init__(self, reg_entries=8, samples=()):
        self.reg_entries = reg_entries
        self.ls_regs = [[0] * reg_entries for _ in range(2)]
        self.mac_regs = [[0] * reg_entries for _ in range(2)]
        self.ring_regs = [[0] * reg_entries for _ in range(4)]
        self.coef_pointer = [[0, 0, 0] for _ in range(2)]
        self.flags = 0
        self.dmem = [None] * DMEM_WORDS
        self.cmem = [[None] * CMEM_WORDS for _ in range(2)]
        self.samples = deque(samples)
        self.results = []
        self.flag_trace = []
        self.bank_trace = []
        self.packet_count = 0
        self.in_flight = deque()

    # memories as the bus sees them

    def write_word(self, word, value):
        if word < DMEM_WORDS:
            self.dmem[word] = value & MASK32
        else:
            bank, row = divmod(word - CMEM_FIRST_WORD, CMEM_WORDS)
            if bank > 1:
                raise ModelError(f"word {word:#x} is outside the memories")
            self.cmem[bank][row] = value & MASK32

    def read_word(self, word):
        if word < DMEM_WORDS:
            return self.dmem[word]
        bank, row = divmod(word - CMEM_FIRST_WORD, CMEM_WORDS)
        return self.cmem[bank][row]

    def known_words(self):
        words = {}
        for word in range(DMEM_WORDS + 2 * CMEM_WORDS):
            value = self.read_word(word)
            if value is not None:
                words[word] = value
        return words

    # registers

    def location(self, slot, rot, spec):
        index = spec & 0xF
        if spec & 0x10:
            return ("ring", (slot + rot) % 4, index)
        if slot < 2:
            return ("ls", slot, index)
        return ("mac", slot - 2, index)

    def bank(self, kind, unit):
        if kind == "ring":
            return self.ring_regs[unit]
        if kind == "ls":
            return self.ls_regs[unit]
        return self.mac_regs[unit]

    def read(self, location):
        kind, unit, index = location
        if index >= self.reg_entries:
            return 0
        return self.bank(kind, unit)[index]

    def read_operand(self, location):
        width = 40 if location[0] == "mac" else 32
        return signed(self.read(location), width)

    def write(self, location, value):
        kind, unit, index = location
        if index >= self.reg_entries:
            return
        width_mask = MASK40 if kind == "mac" else MASK32
        self.bank(kind, unit)[index] = value & width_mask

    # packet execution

    def step(self, rot, slots):
        record = {"writes": [], "flags": []}
        pointer_writes = []
        self.bank_trace.append([None, None])
        for slot in (0, 1):
            self.execute_ls(slot, rot, slots[slot], record, pointer_writes)
        for slot in (2, 3):
            self.execute_mac(slot, rot, slots[slot], record)

        if len(self.in_flight) == WRITE_BACK_DELAY:
            self.retire(self.in_flight.popleft())

        # A pointer update belongs to a younger packet than the write-back
        # that meets it, so it is written last and wins.
        for location, value in pointer_writes:
            self.write(location, value)

        self.in_flight.append(record)
        self.packet_count += 1

    def finish(self):
        while self.in_flight:
            self.retire(self.in_flight.popleft())

    def run(self, packets):
        for rot, slots in packets:
            self.step(rot, slots)
        self.finish()

    def retire(self, record):
        for action in record["writes"]:
            if action[0] == "dmul":
                _, location, accumulate, delta = action
                start = self.read_operand(location) if accumulate else 0
                self.write(location, start + delta)
            else:
                _, location, value = action
                self.write(location, value)
        for bit, value in record["flags"]:
            self.flags = (self.flags & ~(1 << bit)) | (value << bit)
        self.flag_trace.append(self.flags)

    def execute_ls(self, slot, rot, word, record, pointer_writes):
        code = (word >> 19) & 0x1F
        target = self.location(slot, rot, (word >> 14) & 0x1F)

        if code in (1, 2, 3):
            pointer_location = ("ls", slot, (word >> 10) & 0xF)
            pointer = self.read(pointer_location)
            mode = (word >> 8) & 0x3
            step = signed(word, 8)
            address = pointer & 0x7FF
            length = (pointer >> 18) & 0x7FF
            if code in (1, 2):
                self.bank_trace[-1][slot] = address & 0x3
            if code == 1:
                value = self.dmem[address]
                if value is None:
                    raise ModelError(f"packet {self.packet_count} loads unknown word {address:#x}")
                record["writes"].append(("write", target, value))
            elif code == 2:
                self.dmem[address] = self.read(target)
            # mode 0 still writes the pointer back, with its address unchanged
            new_address = next_address(address, length, mode, step)
            pointer_writes.append((pointer_location, (pointer & ~0x7FF) | new_address))
        elif code == 4:
            record["writes"].append(("write", target, signed(word, 14)))
        elif code == 5:
            value = ((word & 0x3FFF) << 18) | (self.read(target) & 0x3FFFF)
            record["writes"].append(("write", target, value))
        elif code == 6:
            source = self.location(slot, rot, (word >> 9) & 0x1F)
            record["writes"].append(("write", target, self.read(source)))
        elif code == 7:
            if not self.samples:
                raise ModelError(f"packet {self.packet_count} reads past the end of the samples")
            data, last = self.samples.popleft()
            record["writes"].append(("write", target, data))
            record["flags"].append((6 + slot, last & 1))
        elif code == 8:
            self.results.append((self.read(target), (word >> 13) & 1))

    def execute_mac(self, slot, rot, word, record):
        unit = slot - 2
        if word >> 23:
            self.execute_dual_multiply(slot, rot, word, record)
            return

        code = (word >> 19) & 0x1F
        target = self.location(slot, rot, (word >> 14) & 0x1F)
        a = self.read_operand(self.location(slot, rot, (word >> 9) & 0x1F))
        b_field = (word >> 4) & 0x1F
        saturated = False

        if code == 6:
            condition = (word >> 7) & 0x3
            result = (a == 0, a < 0, a > 0, a >= 0)[condition]
            record["flags"].append(((word >> 17) & 0x3, int(result)))
            return
        if code == 7:
            base = (word >> 11) & 0xFF
            self.coef_pointer[unit] = [base, base, (word >> 3) & 0xFF]
            return
        if code == 8:
            record["writes"].append(("write", target, signed(word, 14)))
            return
        if code not in (1, 2, 3, 4, 5, 9):
            return

        if code in (1, 2, 5):
            b = self.read_operand(self.location(slot, rot, b_field))
        if code == 1:
            result = signed(a + b, 40)
        elif code == 2:
            result = signed(a - b, 40)
        elif code == 3:
            result = shift_right_rounded(a, b_field)
        elif code == 4:
            result = signed(a << b_field, 40)
        elif code == 9:
            result = a
        else:
            packed, saturated = pack_halves(a, b)
            result = signed(packed, 32)

        if target[0] == "ring":
            result, ring_saturated = saturate(result, 32)
            saturated = saturated or ring_saturated
        record["writes"].append(("write", target, result))
        record["flags"].append((4 + unit, int(saturated)))

    def execute_dual_multiply(self, slot, rot, word, record):
        unit = slot - 2
        accumulate = (word >> 22) & 1
        cross = (word >> 21) & 1
        negate_high = (word >> 20) & 1
        negate_low = (word >> 19) & 1
        accumulator = ("mac", unit, (word >> 15) & 0xF)
        x = self.read(self.location(slot, rot, (word >> 10) & 0x1F)) & MASK32
        cstep = (word >> 8) & 0x3
        pointer, base, length = self.coef_pointer[unit]

        if (word >> 7) & 1:
            y = self.read(self.location(slot, rot, (word >> 2) & 0x1F)) & MASK32
        else:
            y = self.cmem[unit][pointer]
            if y is None:
                raise ModelError(
                    f"packet {self.packet_count} reads unknown coefficient {pointer:#x} of bank {unit}"
                )

        product_high, product_low = dual_products(x, y, cross)
        delta = (-product_high if negate_high else product_high) + (-product_low if negate_low else product_low)
        record["writes"].append(("dmul", accumulator, accumulate, delta))
        self.coef_pointer[unit][0] = coefficient_step(pointer, base, length, cstep)
