#!/usr/bin/env python3
import sys

MASK64 = (1 << 64) - 1

# HEADER FIELDS
OP_READ = 0
OP_WRITE = 1

ST_OK = 0
ST_SLICE = 1
ST_META = 2
ST_UNSUPPORTED = 3

KIND_READ = 0
KIND_WRITE = 1

HOP_READ = 0
HOP_WRITE = 1
HOP_MWRITE = 2

# REGISTER OFFSETS
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_SLICE = 0x00C
REG_INIT_BASE = 0x010
REG_INIT_COUNT = 0x014
REG_COMMAND = 0x018
REG_STEER_CFG = 0x01C
REG_ECC_INJECT = 0x020
REG_CORRECTED_COUNT = 0x024
REG_UNCORRECTED_COUNT = 0x028
REG_ERROR_FRAME = 0x02C
REG_STRAY_COUNT = 0x030
REG_HBM_LINES = 0x034
REG_FABRIC_LINES = 0x038
REG_STEER_CREDIT = 0x03C
REG_LOOKUPS = 0x040
REG_HITS = 0x044

ID_VALUE = 0x4D534301
STEER_CFG_RESET = 0x210

CTRL_ENABLE = 1 << 0
CTRL_STEER_ENABLE = 1 << 1

STATUS_INIT_BUSY = 1 << 0
STATUS_INIT_DONE = 1 << 1
STATUS_ENABLED = 1 << 2
STATUS_META_ERROR = 1 << 3
STATUS_FLUSH_BUSY = 1 << 4
STATUS_FLUSH_DONE = 1 << 5
STATUS_IDLE = 1 << 6

COMMAND_INIT_START = 1 << 0
COMMAND_FLUSH_START = 1 << 1

OKAY = 0
SLVERR = 2

EPOCH_MASK = (1 << 4) - 1

# CREDIT LINKS
MESH_RSP_CREDITS = 63
FABRIC_REQ_CREDITS = 63
FABRIC_RSP_CREDITS = 8
FIRST_GRANT_CYCLES = 16
FABRIC_RSP_FIRST_GRANT = (16, 24)

# RESPONSE WAIT
RESPONSE_WAIT_LIMIT = 1024


# SECDED
def _data_positions():
    positions = []
    position = 1
    while len(positions) < 56:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


DATA_POSITIONS = _data_positions()


def parity(value):
    return bin(value).count("1") & 1


def secded_check(data):
    check = 0
    for k, position in enumerate(DATA_POSITIONS):
        if (data >> k) & 1:
            check ^= position
    return check | (parity(data) ^ parity(check)) << 6


def secded_encode(data):
    data &= (1 << 56) - 1
    return data | secded_check(data) << 56


def secded_decode(word):
    """Return (data, errors) with errors 0, 1 (corrected) or 2."""
    data = word & ((1 << 56) - 1)
    expect = secded_check(data)
    syndrome = (expect ^ (word >> 56)) & 0x3F
    overall = parity(word & ((1 << 63) - 1))
    if syndrome == 0 and overall == 0:
        return data, 0
    if overall == 1:
        if syndrome in DATA_POSITIONS:
            return data ^ (1 << DATA_POSITIONS.index(syndrome)), 1
        if syndrome & (syndrome - 1) == 0:
            return data, 1
    return data, 2


# METADATA WORD
def meta_pack(frame_tag, sector, sector_valid, valid, dirty):
    data = (frame_tag & 0xFFF) | (sector & 0x7FF) << 12 | (sector_valid & 1) << 23
    data |= (valid & 0xFFFF) << 24 | (dirty & 0xFFFF) << 40
    return secded_encode(data)


def meta_unpack(data):
    return {
        "frame_tag": data & 0xFFF,
        "sector": (data >> 12) & 0x7FF,
        "sector_valid": (data >> 23) & 1,
        "valid": (data >> 24) & 0xFFFF,
        "dirty": (data >> 40) & 0xFFFF,
    }


def invalid_word(frame):
    return meta_pack(frame >> 8, 0, 0, 0, 0)


# ADDRESSES
def line_address(sector, frame, slice_number, line):
    return (sector & 0x7FF) << 29 | (frame & 0xFFFFF) << 9 | (slice_number & 0x1F) << 4 | (line & 0xF)


def split_line_address(address):
    return {
        "line": address & 0xF,
        "slice": (address >> 4) & 0x1F,
        "frame": (address >> 9) & 0xFFFFF,
        "sector": (address >> 29) & 0x7FF,
        "channel": address & 1,
    }


def data_location(address):
    fields = split_line_address(address)
    return fields["channel"], fields["frame"] << 3 | fields["line"] >> 1


def meta_location(frame):
    meta_line = frame >> 3
    return meta_line & 1, 1 << 23 | meta_line >> 1, frame & 7


def meta_line_location(meta_line):
    return meta_line & 1, 1 << 23 | meta_line >> 1


def legal_hbm_address(address):
    if address >> 23 == 0:
        return True
    return (address >> 16) & 0x7F == 0 and address < 1 << 24


# PORT WORDS
def mesh_request_header(op, request_id, address):
    return (op & 3) | (request_id & 0xFFF) << 2 | (address & ((1 << 40) - 1)) << 14


def mesh_response_header(request_id, kind, status):
    return (request_id & 0xFFF) | (kind & 1) << 12 | (status & 3) << 13


def hbm_command(op, address, mask=0):
    return (op & 3) | (address & 0xFFFFFF) << 2 | (mask & 0xFF) << 26


def fabric_request_header(op, tag, epoch, address):
    return ((op & 3) | (tag & 0x7F) << 2 | (epoch & 1) << 9 | (address & ((1 << 40) - 1)) << 10
            | (epoch & EPOCH_MASK) >> 1 << 50)


def fabric_response_header(kind, tag, epoch, beat):
    return (kind & 1) | (tag & 0x7F) << 1 | (epoch & 1) << 8 | (beat & 1) << 9 | (epoch & EPOCH_MASK) >> 1 << 10


def fabric_read_beats(tag, epoch, line):
    """The two beats of a fabric read response, lower half first."""
    return [(fabric_response_header(KIND_READ, tag, epoch, beat), line >> (256 * beat) & ((1 << 256) - 1))
            for beat in (0, 1)]


# MAIN MEMORY CONTENTS
def mix64(value):
    value ^= value >> 31
    value = (value * 0xBF58476D1CE4E5B9) & MASK64
    value ^= value >> 29
    return value


def initial_line(address):
    """Main memory's value of a line before any write reaches it."""
    line = 0
    for k in range(8):
        value = (address * 0x9E3779B97F4A7C15 + (k + 1) * 0xD1B54A32D192ED03) & MASK64
        line |= mix64(value) << (64 * k)
    return line


def steer_credit(ratio, hbm_lines, fabric_lines):
    credit = ratio * hbm_lines // 64 - fabric_lines
    return max(0, min(1023, credit))


class Steering:
    """Interval byte counts and credits of the access partitioning."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.hbm_count = 0
        self.fabric_count = 0
        self.hbm_lines = 0
        self.fabric_lines = 0
        self.credit = 0

    def count(self, hbm=0, fabric=0):
        self.hbm_count += hbm
        self.fabric_count += fabric

    def end_interval(self, ratio):
        self.hbm_lines = self.hbm_count
        self.fabric_lines = self.fabric_count
        self.hbm_count = 0
        self.fabric_count = 0
        self.credit = steer_credit(ratio, self.hbm_lines, self.fabric_lines)

    def take(self):
        if self.credit >= 1:
            self.credit -= 1
            return True
        return False


class CreditLink:
    """Sender-side count of one credit link, with the receiver's limit."""

    def __init__(self, name, limit):
        self.name = name
        self.limit = limit
        self.held = 0

    def grant(self):
        if self.held + 1 > self.limit:
            raise ValueError(f"{self.name}: more than {self.limit} credits granted")
        self.held += 1

    def use(self):
        if self.held == 0:
            raise ValueError(f"{self.name}: transfer without a credit")
        self.held -= 1

    def reset(self):
        self.held = 0


class ResponseWait:
    """Other responses sent after a read's line arrived, while credits flowed.

    Response order is free, so the model answers in request order and this count
    is the only part of the order that it states.
    """

    def __init__(self):
        self.sent = 0
        self.withheld_at = 0
        self.arrived = {}

    def line_arrived(self, request_id):
        self.arrived[request_id] = self.sent

    def credit_withheld(self):
        self.withheld_at = self.sent

    def respond(self, request_id):
        wait = self.sent - max(self.arrived.pop(request_id, self.sent), self.withheld_at)
        self.sent += 1
        if wait > RESPONSE_WAIT_LIMIT:
            raise ValueError(f"response {request_id} after {wait} others, limit {RESPONSE_WAIT_LIMIT}")
        return wait


class Response:
    def __init__(self, request_id, kind, status, data):
        self.request_id = request_id
        self.kind = kind
        self.status = status
        self.data = data

    def header(self):
        return mesh_response_header(self.request_id, self.kind, self.status)

    def as_tuple(self):
        return (self.request_id, self.kind, self.status, self.data)

    def __repr__(self):
        return f"Response(id={self.request_id}, kind={self.kind}, status={self.status}, data={self.data:#x})"


class Slice:
    """One slice as its ports and registers show it.

    Requests are taken one at a time in the order their headers were accepted. The
    slice may reorder requests of different lines, but no response depends on that
    order, so this one gives a legal outcome. There is no tag cache: metadata is read
    and written in place in the HBM region, and a tag error injected with ECC_INJECT
    is seen by the next request to the frame whose word was written.
    """

    def __init__(self, req_depth=24):
        self.req_depth = req_depth
        self.hbm = {}
        self.main = {}
        self.epoch = 0
        self.steer_policy = None
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.ctrl = 0
        self.slice_number = 0
        self.init_base = 0
        self.init_count = 0
        self.steer_cfg = STEER_CFG_RESET
        self.ecc_inject = 0
        self.corrected = 0
        self.uncorrected = 0
        self.error_frame = 0
        self.stray = 0
        self.lookups = 0
        self.hits = 0
        self.init_busy = False
        self.init_done = False
        self.flush_busy = False
        self.flush_done = False
        self.meta_error = False
        self.in_core_reset = False
        self.tag_errors = {}
        self.steering = Steering()
        self.fabric_writes = []
        self.hbm_commands = []
        self.fabric_tags = {OP_READ: set(), OP_WRITE: set()}
        self.mesh_request = CreditLink("mesh request", self.req_depth)
        self.mesh_response = CreditLink("mesh response", MESH_RSP_CREDITS)
        self.fabric_request = CreditLink("fabric request", FABRIC_REQ_CREDITS)
        self.fabric_response = CreditLink("fabric response", FABRIC_RSP_CREDITS)
        # The cache contents in HBM are discarded at a core reset.
        self.hbm = {key: value for key, value in self.hbm.items() if key[1] >> 23 == 0}
        self.epoch = (self.epoch + 1) & EPOCH_MASK

    def begin_core_reset(self):
        self.in_core_reset = True

    def end_core_reset(self):
        self.core_reset()

    def ctl_reset(self):
        pass

    # REGISTERS
    def status(self):
        value = 0
        value |= STATUS_INIT_BUSY if self.init_busy else 0
        value |= STATUS_INIT_DONE if self.init_done else 0
        value |= STATUS_ENABLED if self.ctrl & CTRL_ENABLE else 0
        value |= STATUS_META_ERROR if self.meta_error else 0
        value |= STATUS_FLUSH_BUSY if self.flush_busy else 0
        value |= STATUS_FLUSH_DONE if self.flush_done else 0
        value |= STATUS_IDLE if not (self.init_busy or self.flush_busy) else 0
        return value

    def axi_read(self, offset):
        if self.in_core_reset:
            return 0, SLVERR
        table = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl,
            REG_STATUS: self.status(),
            REG_SLICE: self.slice_number,
            REG_INIT_BASE: self.init_base,
            REG_INIT_COUNT: self.init_count,
            REG_COMMAND: 0,
            REG_STEER_CFG: self.steer_cfg,
            REG_ECC_INJECT: self.ecc_inject,
            REG_CORRECTED_COUNT: self.corrected,
            REG_UNCORRECTED_COUNT: self.uncorrected,
            REG_ERROR_FRAME: self.error_frame,
            REG_STRAY_COUNT: self.stray,
            REG_HBM_LINES: self.steering.hbm_lines,
            REG_FABRIC_LINES: self.steering.fabric_lines,
            REG_STEER_CREDIT: self.steering.credit,
            REG_LOOKUPS: self.lookups & 0xFFFFFFFF,
            REG_HITS: self.hits & 0xFFFFFFFF,
        }
        if offset not in table:
            return 0, SLVERR
        return table[offset], OKAY

    @staticmethod
    def _merge(old, data, strb, mask):
        value = old
        for byte in range(4):
            if (strb >> byte) & 1:
                value = (value & ~(0xFF << 8 * byte)) | (data & (0xFF << 8 * byte))
        return value & mask

    def axi_write(self, offset, data, strb=0xF):
        if self.in_core_reset:
            return SLVERR
        if offset == REG_CTRL:
            value = self._merge(self.ctrl, data, strb, 0x3)
            if value & CTRL_ENABLE and not self.init_done:
                self.ctrl = value & ~CTRL_ENABLE
                return SLVERR
            self.ctrl = value
        elif offset == REG_SLICE:
            if self.init_done or self.init_busy:
                return SLVERR
            self.slice_number = self._merge(self.slice_number, data, strb, 0x1F)
        elif offset == REG_INIT_BASE:
            self.init_base = self._merge(self.init_base, data, strb, 0x1FFFF)
        elif offset == REG_INIT_COUNT:
            self.init_count = self._merge(self.init_count, data, strb, 0x3FFFF)
        elif offset == REG_STEER_CFG:
            self.steer_cfg = self._merge(self.steer_cfg, data, strb, 0xFFF)
        elif offset == REG_ECC_INJECT:
            self.ecc_inject = self._merge(self.ecc_inject, data, strb, 0x3)
        elif offset == REG_STATUS:
            if (data & STATUS_META_ERROR) and strb & 1:
                self.meta_error = False
        elif offset == REG_CORRECTED_COUNT:
            self.corrected = 0
        elif offset == REG_UNCORRECTED_COUNT:
            self.uncorrected = 0
        elif offset == REG_STRAY_COUNT:
            self.stray = 0
        elif offset == REG_COMMAND:
            value = data if strb & 1 else 0
            if value & COMMAND_INIT_START:
                if self.ctrl & CTRL_ENABLE or self.init_busy or self.flush_busy:
                    return SLVERR
                self.init_busy = True
                self.init_done = False
            if value & COMMAND_FLUSH_START:
                if self.ctrl & CTRL_ENABLE or self.init_busy or self.flush_busy:
                    return SLVERR
                self.flush_busy = True
                self.flush_done = False
        elif offset in (REG_ID, REG_HBM_LINES, REG_FABRIC_LINES, REG_STEER_CREDIT, REG_LOOKUPS,
                        REG_HITS, REG_ERROR_FRAME):
            pass
        else:
            return SLVERR
        return OKAY

    def settle(self):
        """Finish a started initialization or flush."""
        if self.init_busy:
            self.run_init()
        if self.flush_busy:
            self.run_flush()

    # HBM
    def hbm_line(self, channel, address):
        return self.hbm.get((channel, address), None)

    def hbm_write(self, channel, address, line, mask=0xFF):
        if not legal_hbm_address(address):
            raise ValueError(f"illegal HBM address {address:#x}")
        old = self.hbm.get((channel, address), 0)
        for word in range(8):
            if (mask >> word) & 1:
                old = (old & ~(MASK64 << 64 * word)) | (line & (MASK64 << 64 * word))
        self.hbm[(channel, address)] = old
        op = HOP_WRITE if mask == 0xFF else HOP_MWRITE
        self.hbm_commands.append((channel, hbm_command(op, address, 0 if mask == 0xFF else mask)))

    def hbm_read(self, channel, address):
        self.hbm_commands.append((channel, hbm_command(HOP_READ, address)))
        return self.hbm.get((channel, address), 0)

    def meta_word(self, frame):
        channel, address, word = meta_location(frame)
        line = self.hbm.get((channel, address))
        if line is None:
            return None
        return (line >> 64 * word) & MASK64

    def set_meta_word(self, frame, value):
        channel, address, word = meta_location(frame)
        self.hbm_write(channel, address, value << 64 * word, 1 << word)

    def corrupt_meta(self, frame, flip_mask):
        """Flip bits of a stored metadata word, as the bench's HBM model does."""
        channel, address, word = meta_location(frame)
        line = self.hbm.get((channel, address), 0)
        self.hbm[(channel, address)] = line ^ (flip_mask & MASK64) << 64 * word

    # MAIN MEMORY
    def main_line(self, address):
        return self.main.get(address, initial_line(address))

    def fabric_write(self, address, line):
        self.main[address] = line
        self.fabric_writes.append((address, line))
        self.steering.count(fabric=1)

    # MAINTENANCE
    def run_init(self):
        for meta_line in range(self.init_base, self.init_base + self.init_count):
            channel, address = meta_line_location(meta_line)
            line = 0
            for word in range(8):
                line |= invalid_word(meta_line << 3 | word) << 64 * word
            self.hbm_write(channel, address, line)
            for word in range(8):
                self.tag_errors.pop(meta_line << 3 | word, None)
        self.init_busy = False
        self.init_done = True

    def run_flush(self):
        for meta_line in range(self.init_base, self.init_base + self.init_count):
            for word in range(8):
                frame = meta_line << 3 | word
                stored = self.meta_word(frame)
                if stored is None:
                    continue
                data, errors = secded_decode(stored)
                if errors == 2:
                    continue
                fields = meta_unpack(data)
                if not fields["sector_valid"] or not fields["dirty"]:
                    continue
                for line in range(16):
                    if (fields["dirty"] >> line) & 1:
                        address = line_address(fields["sector"], frame, self.slice_number, line)
                        channel, location = data_location(address)
                        self.fabric_write(address, self.hbm_read(channel, location))
                fields["dirty"] = 0
                self.set_meta_word(frame, meta_pack(**fields))
        self.flush_busy = False
        self.flush_done = True

    # TRAFFIC
    def _steer(self, address, kind):
        if not self.ctrl & CTRL_STEER_ENABLE:
            return False
        if self.steer_policy is not None:
            return bool(self.steer_policy(address, kind))
        return self.steering.take()

    def _load_meta(self, frame):
        """Metadata of a frame after ECC, or None when uncorrectable."""
        stored = self.meta_word(frame)
        if stored is None:
            raise ValueError(f"frame {frame:#x} was never initialized")
        flip = self.tag_errors.pop(frame, 0)
        data, errors = secded_decode(stored ^ flip)
        if errors == 1:
            self.corrected = min(self.corrected + 1, 0xFFFF)
        if errors == 2:
            self.uncorrected = min(self.uncorrected + 1, 0xFFFF)
            self.error_frame = 1 << 31 | frame
            self.meta_error = True
            self.set_meta_word(frame, invalid_word(frame))
            return None
        return meta_unpack(data)

    def _store_meta(self, frame, fields):
        word = meta_pack(**fields)
        if self.ecc_inject:
            self.tag_errors[frame] = 1 if self.ecc_inject == 1 else 3
            self.ecc_inject = 0
        self.set_meta_word(frame, word)

    def request(self, header, beats=None):
        """Take one request; return its Response."""
        if not self.ctrl & CTRL_ENABLE:
            raise ValueError("request without an enabled slice")
        op = header & 3
        request_id = (header >> 2) & 0xFFF
        address = (header >> 14) & ((1 << 40) - 1)
        fields = split_line_address(address)
        if op > OP_WRITE:
            return Response(request_id, op & 1, ST_UNSUPPORTED, 0)
        if fields["slice"] != self.slice_number:
            return Response(request_id, op & 1, ST_SLICE, 0)

        frame = fields["frame"]
        line = fields["line"]
        channel, location = data_location(address)
        self.lookups += 1
        meta = self._load_meta(frame)
        if meta is None:
            if op == OP_READ:
                data = self.main_line(address)
                self.steering.count(fabric=1)
                return Response(request_id, KIND_READ, ST_META, data)
            self.fabric_write(address, beats)
            return Response(request_id, KIND_WRITE, ST_META, 0)

        # Sector mismatch: write the old sector's dirty lines to main memory.
        if not meta["sector_valid"] or meta["sector"] != fields["sector"]:
            for old in range(16):
                if meta["sector_valid"] and (meta["dirty"] >> old) & 1:
                    old_address = line_address(meta["sector"], frame, self.slice_number, old)
                    old_channel, old_location = data_location(old_address)
                    self.fabric_write(old_address, self.hbm_read(old_channel, old_location))
                    self.steering.count(hbm=1)
            meta = {"frame_tag": frame >> 8, "sector": fields["sector"], "sector_valid": 1,
                    "valid": 0, "dirty": 0}
            self._store_meta(frame, meta)

        valid = (meta["valid"] >> line) & 1
        dirty = (meta["dirty"] >> line) & 1
        if op == OP_WRITE:
            if valid:
                self.hits += 1
            self.hbm_write(channel, location, beats)
            self.steering.count(hbm=1)
            if not (valid and dirty):
                meta["valid"] |= 1 << line
                meta["dirty"] |= 1 << line
                self._store_meta(frame, meta)
            return Response(request_id, KIND_WRITE, ST_OK, 0)

        if valid:
            self.hits += 1
            if not dirty and self._steer(address, "hit"):
                self.steering.count(fabric=1)
                return Response(request_id, KIND_READ, ST_OK, self.main_line(address))
            self.steering.count(hbm=1)
            return Response(request_id, KIND_READ, ST_OK, self.hbm_read(channel, location))

        data = self.main_line(address)
        self.steering.count(fabric=1)
        if not self._steer(address, "miss"):
            self.hbm_write(channel, location, data)
            self.steering.count(hbm=1)
            meta["valid"] |= 1 << line
            self._store_meta(frame, meta)
        return Response(request_id, KIND_READ, ST_OK, data)

    # CONVENIENCE
    def enable(self, slice_number, init_base, init_count, steer=False):
        assert self.axi_write(REG_SLICE, slice_number) == OKAY
        assert self.axi_write(REG_INIT_BASE, init_base) == OKAY
        assert self.axi_write(REG_INIT_COUNT, init_count) == OKAY
        assert self.axi_write(REG_COMMAND, COMMAND_INIT_START) == OKAY
        self.settle()
        ctrl = CTRL_ENABLE | (CTRL_STEER_ENABLE if steer else 0)
        assert self.axi_write(REG_CTRL, ctrl) == OKAY

    def read(self, request_id, address):
        return self.request(mesh_request_header(OP_READ, request_id, address))

    def write(self, request_id, address, line):
        return self.request(mesh_request_header(OP_WRITE, request_id, address), line)


def write_vectors(folder):
    """Vectors that tie the bench's SECDED and line values to this model."""
    import os
    import random

    generator = random.Random(1)
    words = [0, (1 << 56) - 1] + [1 << bit for bit in range(56)]
    words += [generator.getrandbits(56) for _ in range(38)]
    with open(os.path.join(folder, "secded_vectors.hex"), "w") as handle:
        for data in words:
            handle.write(f"{secded_encode(data):016x}\n")
    addresses = [0, 1, (1 << 40) - 1, line_address(3, 0x12345, 5, 7)]
    addresses += [generator.getrandbits(40) for _ in range(12)]
    with open(os.path.join(folder, "line_vectors.hex"), "w") as handle:
        for address in addresses:
            handle.write(f"{address:010x}{initial_line(address):0128x}\n")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "vectors":
        write_vectors(sys.argv[2])
    else:
        sys.exit("usage: msc_ref.py vectors FOLDER")
