# Slot and packet encoders for the Jura-DSP instruction set

SLOT_BITS = 24
SLOT_MASK = (1 << SLOT_BITS) - 1

# load/store opcodes
LS_NOP = 0x00
LS_LD = 0x01
LS_ST = 0x02
LS_MODP = 0x03
LS_LDI = 0x04
LS_LDIH = 0x05
LS_MOV = 0x06
LS_IN = 0x07
LS_OUT = 0x08

# ALU/MAC opcodes
MAC_NOP = 0x00
MAC_ADD = 0x01
MAC_SUB = 0x02
MAC_SHR = 0x03
MAC_SHL = 0x04
MAC_PACK = 0x05
MAC_TST = 0x06
MAC_SETCP = 0x07
MAC_LDI = 0x08
MAC_MOV = 0x09

# address update modes
MODE_NONE = 0
MODE_LINEAR = 1
MODE_MODULO = 2
MODE_BITREV = 3

# coefficient pointer steps
CSTEP_NONE = 0
CSTEP_FORWARD = 1
CSTEP_BACK = 2

# TST conditions
COND_ZERO = 0
COND_NEGATIVE = 1
COND_POSITIVE = 2
COND_NOT_NEGATIVE = 3

# Bits that an instruction ignores, by opcode. Opcodes not listed ignore all 19.
LS_UNUSED = {
    LS_LD: 0,
    LS_ST: 0,
    LS_MODP: 0x7C000,
    LS_LDI: 0,
    LS_LDIH: 0,
    LS_MOV: 0x001FF,
    LS_IN: 0x03FFF,
    LS_OUT: 0x01FFF,
}
MAC_UNUSED = {
    MAC_ADD: 0x0000F,
    MAC_SUB: 0x0000F,
    MAC_SHR: 0x0000F,
    MAC_SHL: 0x0000F,
    MAC_PACK: 0x0000F,
    MAC_TST: 0x1C07F,
    MAC_SETCP: 0x00007,
    MAC_LDI: 0,
    MAC_MOV: 0x001FF,
}
DMUL_UNUSED = 0x3
DMUL_UNUSED_YR = 0x7F


def ring(index):
    return 0x10 | (index & 0xF)


def private(index):
    return index & 0xF


def field(value, width, low):
    if not 0 <= value < (1 << width):
        raise ValueError(f"value {value} does not fit {width} bits")
    return value << low


def signed_field(value, width, low):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"value {value} does not fit {width} signed bits")
    return (value & ((1 << width) - 1)) << low


def opcode(code):
    return field(code, 5, 19)


# load/store slot

def ls_nop():
    return 0


def ls_ld(d, p, mode=MODE_NONE, step=0):
    return opcode(LS_LD) | field(d, 5, 14) | field(p, 4, 10) | field(mode, 2, 8) | signed_field(step, 8, 0)


def ls_st(s, p, mode=MODE_NONE, step=0):
    return opcode(LS_ST) | field(s, 5, 14) | field(p, 4, 10) | field(mode, 2, 8) | signed_field(step, 8, 0)


def ls_modp(p, mode, step):
    return opcode(LS_MODP) | field(p, 4, 10) | field(mode, 2, 8) | signed_field(step, 8, 0)


def ls_ldi(d, imm):
    return opcode(LS_LDI) | field(d, 5, 14) | signed_field(imm, 14, 0)


def ls_ldih(d, imm):
    return opcode(LS_LDIH) | field(d, 5, 14) | field(imm & 0x3FFF, 14, 0)


def ls_mov(d, s):
    return opcode(LS_MOV) | field(d, 5, 14) | field(s, 5, 9)


def ls_in(d):
    return opcode(LS_IN) | field(d, 5, 14)


def ls_out(s, last=0):
    return opcode(LS_OUT) | field(s, 5, 14) | field(last, 1, 13)


# ALU/MAC slot

def mac_dmul(a, x, acc=1, cross=0, neg_hi=0, neg_lo=0, cstep=CSTEP_NONE, ysel=0, yr=0):
    return (
        field(1, 1, 23)
        | field(acc, 1, 22)
        | field(cross, 1, 21)
        | field(neg_hi, 1, 20)
        | field(neg_lo, 1, 19)
        | field(a, 4, 15)
        | field(x, 5, 10)
        | field(cstep, 2, 8)
        | field(ysel, 1, 7)
        | field(yr, 5, 2)
    )


def mac_nop():
    return 0


def _mac_dab(code, d, a, b):
    return opcode(code) | field(d, 5, 14) | field(a, 5, 9) | field(b, 5, 4)


def mac_add(d, a, b):
    return _mac_dab(MAC_ADD, d, a, b)


def mac_sub(d, a, b):
    return _mac_dab(MAC_SUB, d, a, b)


def mac_shr(d, a, n):
    return _mac_dab(MAC_SHR, d, a, n)


def mac_shl(d, a, n):
    return _mac_dab(MAC_SHL, d, a, n)


def mac_pack(d, a, b):
    return _mac_dab(MAC_PACK, d, a, b)


def mac_tst(f, a, cond):
    return opcode(MAC_TST) | field(f, 2, 17) | field(a, 5, 9) | field(cond, 2, 7)


def mac_setcp(base, length):
    return opcode(MAC_SETCP) | field(base, 8, 11) | field(length, 8, 3)


def mac_ldi(d, imm):
    return opcode(MAC_LDI) | field(d, 5, 14) | signed_field(imm, 14, 0)


def mac_mov(d, a):
    return opcode(MAC_MOV) | field(d, 5, 14) | field(a, 5, 9)


# packets

def packet(ls0=0, ls1=0, mac0=0, mac1=0, rot=0):
    slots = (ls0, ls1, mac0, mac1)
    for slot in slots:
        if not 0 <= slot <= SLOT_MASK:
            raise ValueError(f"slot {slot:#x} does not fit 24 bits")
    if not 0 <= rot < 4:
        raise ValueError(f"rotation {rot} out of range")
    return (rot, slots)


def empty_packet():
    return packet()


def pack_slots(slots):
    word = 0
    for index, slot in enumerate(slots):
        word |= slot << (SLOT_BITS * index)
    return word


def pointer_value(address, length, upper=0):
    """Pointer register with a word address, a length and the unused bits."""
    if not 0 <= address < 2048 or not 0 <= length < 2048:
        raise ValueError("address and length are 11 bits")
    spare = upper & ~((0x7FF << 18) | 0x7FF) & 0xFFFFFFFF
    return spare | (length << 18) | address
