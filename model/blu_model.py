from dataclasses import dataclass, field

ADDRESS_MASK = (1 << 40) - 1
RESET_SURFACE_WIDTH = 262143
RESET_SURFACE_HEIGHT = 65535

DESCRIPTOR = 0
CONFIGURATION = 1

PLAIN, T32, T64, V16, V8 = range(5)


# PACKET FIELDS

def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def put(value, high, low):
    width = high - low + 1
    return (value & ((1 << width) - 1)) << low


def descriptor(base, pitch, x, y, width, height, blocks=1, esize=0,
               transpose=0, vnni=0, reg=0, ident=0, kind=DESCRIPTOR):
    return (put(kind, 127, 126) | put(ident, 125, 118) | put(base, 117, 78)
            | put(pitch, 77, 60) | put(x, 59, 44) | put(y, 43, 28)
            | put(width, 27, 21) | put(height, 20, 15) | put(blocks, 14, 12)
            | put(esize, 11, 10) | put(transpose, 9, 9) | put(vnni, 8, 8)
            | put(reg, 7, 0))


def configuration(surface_width, surface_height, ident=0, other=0):
    # other bits of a configuration packet are ignored, so tests may fill them
    ignored = other & ~((((1 << 2) - 1) << 126) | (((1 << 34) - 1) << 84))
    return (put(CONFIGURATION, 127, 126) | put(ident, 125, 118)
            | put(surface_width, 117, 100) | put(surface_height, 99, 84)
            | ignored)


@dataclass
class Descriptor:
    kind: int
    ident: int
    base: int
    pitch: int
    x: int
    y: int
    width: int
    height: int
    blocks: int
    esize: int
    transpose: int
    vnni: int
    reg: int

    @property
    def element(self):
        return 1 << self.esize

    @property
    def row_bytes(self):
        return self.width * self.element

    def legal(self):
        if self.kind != DESCRIPTOR:
            return False
        if self.row_bytes == 0 or self.row_bytes > 64:
            return False
        if self.height == 0 or self.height > 32:
            return False
        if self.blocks == 0 or self.blocks > 4:
            return False
        if self.transpose and self.esize < 2:
            return False
        if self.vnni and self.esize > 1:
            return False
        if self.transpose and self.vnni:
            return False
        return True

    @property
    def mode(self):
        if self.transpose:
            return T32 if self.esize == 2 else T64
        if self.vnni:
            return V16 if self.esize == 1 else V8
        return PLAIN


def decode(packet):
    return Descriptor(
        kind=bits(packet, 127, 126), ident=bits(packet, 125, 118),
        base=bits(packet, 117, 78), pitch=bits(packet, 77, 60),
        x=signed(bits(packet, 59, 44), 16), y=signed(bits(packet, 43, 28), 16),
        width=bits(packet, 27, 21), height=bits(packet, 20, 15),
        blocks=bits(packet, 14, 12), esize=bits(packet, 11, 10),
        transpose=bits(packet, 9, 9), vnni=bits(packet, 8, 8),
        reg=bits(packet, 7, 0))


# MEMORY CONTENT

def memory_word(word):
    # lowbias32 of the dword index, folded from 38 bits; the bench has the same function
    value = (word & 0xFFFFFFFF) ^ (((word >> 32) * 0x9E3779B9) & 0xFFFFFFFF)
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def memory_byte(address):
    return (memory_word(address >> 2) >> (8 * (address & 3))) & 0xFF


def line_bytes(line):
    return bytes(memory_byte((line << 6) + k) for k in range(64))


# RESULTS

@dataclass
class Request:
    line: int
    packet: int
    block: int
    row: int


@dataclass
class Write:
    reg: int
    dwen: int
    care: int
    data: bytes
    last: int
    packet: int
    block: int


@dataclass
class Error:
    ident: int
    packet: int


def ceil_div(a, b):
    return -(-a // b)


def registers_per_block(d):
    if d.mode == PLAIN:
        return d.height
    if d.mode == T32:
        return ceil_div(d.height, 16) * d.width
    if d.mode == T64:
        return ceil_div(d.height, 8) * d.width
    if d.mode == V16:
        return ceil_div(d.height, 2) * ceil_div(d.width, 16)
    return ceil_div(d.height, 4) * ceil_div(d.width, 16)


def pack_registers(d, rows):
    """Registers of one block as (dwen, care, data); rows[i] holds the W bytes of row i."""
    size = d.element

    def element(i, c):
        if i >= d.height:
            return bytes(size)
        return rows[i][c * size:(c + 1) * size]

    out = []
    for k in range(registers_per_block(d)):
        data = bytearray(64)
        dwen = 0
        if d.mode == PLAIN:
            data[:d.row_bytes] = rows[k]
            dwen = (1 << ceil_div(d.row_bytes, 4)) - 1
            care = dwen
        elif d.mode == T32:
            group, column = divmod(k, d.width)
            for dword in range(16):
                data[4 * dword:4 * dword + 4] = element(16 * group + dword, column)
                if 16 * group + dword < d.height:
                    dwen |= 1 << dword
            care = 0xFFFF
        elif d.mode == T64:
            group, column = divmod(k, d.width)
            for qword in range(8):
                data[8 * qword:8 * qword + 8] = element(8 * group + qword, column)
                if 8 * group + qword < d.height:
                    dwen |= 3 << (2 * qword)
            care = 0xFFFF
        elif d.mode == V16:
            halves = ceil_div(d.width, 16)
            pair, half = divmod(k, halves)
            for dword in range(16):
                column = 16 * half + dword
                if column < d.width:
                    data[4 * dword:4 * dword + 2] = element(2 * pair, column)
                    data[4 * dword + 2:4 * dword + 4] = element(2 * pair + 1, column)
                    dwen |= 1 << dword
            care = dwen
        else:
            halves = ceil_div(d.width, 16)
            quad, half = divmod(k, halves)
            for dword in range(16):
                column = 16 * half + dword
                if column < d.width:
                    for t in range(4):
                        data[4 * dword + t:4 * dword + t + 1] = element(4 * quad + t, column)
                    dwen |= 1 << dword
            care = dwen
        out.append((dwen, care, bytes(data)))
    return out


# BLU

@dataclass
class Blu:
    surface_width: int = RESET_SURFACE_WIDTH
    surface_height: int = RESET_SURFACE_HEIGHT
    requests: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    errors: list = field(default_factory=list)

    def reset(self):
        self.surface_width = RESET_SURFACE_WIDTH
        self.surface_height = RESET_SURFACE_HEIGHT

    def accept(self, packet, index):
        """Take one packet; index labels everything that it causes."""
        kind = bits(packet, 127, 126)
        if kind == CONFIGURATION:
            self.surface_width = bits(packet, 117, 100)
            self.surface_height = bits(packet, 99, 84)
            return
        d = decode(packet)
        if not d.legal():
            self.errors.append(Error(d.ident, index))
            return
        self.load(d, index, self.surface_width, self.surface_height)

    def load(self, d, index, surface_width, surface_height):
        per_block = registers_per_block(d)
        for block in range(d.blocks):
            left = (d.x + block * d.width) * d.element
            first = max(0, -left)
            end = min(d.row_bytes, surface_width - left)
            rows = []
            for i in range(d.height):
                row = bytearray(d.row_bytes)
                line_row = d.y + i
                if 0 <= line_row < surface_height and end > first:
                    start = d.base + line_row * d.pitch + left
                    for j in range(first, end):
                        row[j] = memory_byte((start + j) & ADDRESS_MASK)
                    low = ((start + first) & ADDRESS_MASK) >> 6
                    high = ((start + end - 1) & ADDRESS_MASK) >> 6
                    self.requests.append(Request(low, index, block, i))
                    if high != low:
                        self.requests.append(Request(high, index, block, i))
                rows.append(bytes(row))
            packed = pack_registers(d, rows)
            for k, (dwen, care, data) in enumerate(packed):
                last = int(block == d.blocks - 1 and k == per_block - 1)
                reg = (d.reg + block * per_block + k) & 0xFF
                self.writes.append(Write(reg, dwen, care, data, last, index, block))
