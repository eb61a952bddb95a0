# Rubab-EMT reference model

from dataclasses import dataclass, field

KEY_W = 104
ACTION_W = 15
INDEX_W = 8
DATA_W = 120
SLOT_W = 128
WORD_W = 256

STAGES = 8
BANKS = 4
BANK_COUNT = STAGES * BANKS
WORDS = 1 << INDEX_W
SLOTS = 2
MAX_MOVES = 8

KEY_MASK = (1 << KEY_W) - 1
ACTION_MASK = (1 << ACTION_W) - 1
DATA_MASK = (1 << DATA_W) - 1
SLOT_MASK = (1 << SLOT_W) - 1
VALID_BIT = 104
ACTION_LSB = 105
CHECK_LSB = 120

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

BANK_POLY = [
    0x11B, 0x11D, 0x12B, 0x12D, 0x139, 0x13F, 0x14D, 0x15F,
    0x163, 0x165, 0x169, 0x171, 0x177, 0x17B, 0x187, 0x18B,
    0x18D, 0x19F, 0x1A3, 0x1A9, 0x1B1, 0x1BD, 0x1C3, 0x1CF,
    0x1D7, 0x1DD, 0x1E7, 0x1F3, 0x1F5, 0x1F9, 0x1C9, 0x147,
]

BANK_SEED = [
    0x35, 0xA0, 0x0B, 0x76, 0xE1, 0x4C, 0xB7, 0x22,
    0x8D, 0xF8, 0x63, 0xCE, 0x39, 0xA4, 0x0F, 0x7A,
    0xE5, 0x50, 0xBB, 0x26, 0x91, 0xFC, 0x67, 0xD2,
    0x3D, 0xA8, 0x13, 0x7E, 0xE9, 0x54, 0xBF, 0x2A,
]

# probe response word kinds
KIND_NONE = 0
KIND_VICTIM = 1
KIND_FREE = 2
KIND_HIT = 3

# command results
RESULT_NONE = 0
RESULT_INSERTED = 1
RESULT_UPDATED = 2
RESULT_DELETED = 3
RESULT_NOT_FOUND = 4
RESULT_FULL = 5
RESULT_BIST_PASS = 6
RESULT_BIST_FAIL = 7
RESULT_ABORTED = 8

# AXI4-Lite responses
RESPONSE_OKAY = 0
RESPONSE_SLVERR = 2

# slot decode status
SLOT_CLEAN = 0
SLOT_CORRECTED = 1
SLOT_UNCORRECTABLE = 2


# key hash

def key_crc(key):
    crc = CRC_INIT
    for bit in range(KEY_W - 1, -1, -1):
        feedback = ((crc >> 31) ^ (key >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def reduce_index(crc, poly, seed):
    rest = crc
    for bit in range(31, 7, -1):
        if (rest >> bit) & 1:
            rest ^= poly << (bit - 8)
    return (rest & 0xFF) ^ seed


def bank_index(key, bank):
    return reduce_index(key_crc(key), BANK_POLY[bank], BANK_SEED[bank])


def bank_indices(key):
    crc = key_crc(key)
    return [reduce_index(crc, BANK_POLY[n], BANK_SEED[n]) for n in range(BANK_COUNT)]


# Hsiao SEC-DED code

def _hsiao_columns():
    columns = []
    for weight in (3, 5, 7):
        columns += [value for value in range(256) if bin(value).count("1") == weight]
    return columns


HSIAO_COLUMNS = _hsiao_columns()
SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}
SYNDROME_TO_BIT.update({1 << k: CHECK_LSB + k for k in range(8)})


def hsiao_check(data):
    check = 0
    for bit in range(DATA_W):
        if (data >> bit) & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def encode_slot(data):
    data &= DATA_MASK
    return (hsiao_check(data) << CHECK_LSB) | data


def make_slot(key, valid, action):
    data = (key & KEY_MASK) | (int(bool(valid)) << VALID_BIT) | ((action & ACTION_MASK) << ACTION_LSB)
    return encode_slot(data)


def syndrome(slot):
    return ((slot >> CHECK_LSB) & 0xFF) ^ hsiao_check(slot & DATA_MASK)


@dataclass
class DecodedSlot:
    raw: int
    slot: int
    syndrome: int
    status: int

    @property
    def uncorrectable(self):
        return self.status == SLOT_UNCORRECTABLE

    @property
    def valid(self):
        return not self.uncorrectable and bool((self.slot >> VALID_BIT) & 1)

    @property
    def key(self):
        return self.slot & KEY_MASK

    @property
    def action(self):
        return (self.slot >> ACTION_LSB) & ACTION_MASK


def decode_slot(raw):
    value = syndrome(raw)
    if value == 0:
        return DecodedSlot(raw, raw, 0, SLOT_CLEAN)
    if bin(value).count("1") % 2:
        return DecodedSlot(raw, raw ^ (1 << SYNDROME_TO_BIT[value]), value, SLOT_CORRECTED)
    return DecodedSlot(raw, raw, value, SLOT_UNCORRECTABLE)


def word_slots(word):
    return [(word >> (SLOT_W * slot)) & SLOT_MASK for slot in range(SLOTS)]


def join_slots(slots):
    return slots[0] | (slots[1] << SLOT_W)


# locations

@dataclass(frozen=True, order=True)
class Location:
    stage: int
    bank: int
    index: int
    slot: int

    @property
    def bank_number(self):
        return BANKS * self.stage + self.bank

    def pack(self):
        return (self.stage << 11) | (self.bank << 9) | (self.index << 1) | self.slot

    @classmethod
    def unpack(cls, value):
        return cls((value >> 11) & 7, (value >> 9) & 3, (value >> 1) & 0xFF, value & 1)


def candidate_locations(key):
    indices = bank_indices(key)
    return [Location(n // BANKS, n % BANKS, indices[n], slot)
            for n in range(BANK_COUNT) for slot in range(SLOTS)]


# SRAM bank with optional cell faults

class Bank:

    def __init__(self):
        self.words = [0] * WORDS
        self.stuck = {}
        self.coupling = []

    def read(self, index):
        return self._apply_stuck(index, self.words[index])

    def write(self, index, word):
        old = self.read(index)
        self.words[index] = self._apply_stuck(index, word & ((1 << WORD_W) - 1))

        # Flip the victim cell when its aggressor cell rises (inversion coupling)
        for (aggressor_index, aggressor_bit), (victim_index, victim_bit) in self.coupling:
            rose = not (old >> aggressor_bit) & 1 and (self.words[index] >> aggressor_bit) & 1
            if aggressor_index == index and rose:
                flipped = self.words[victim_index] ^ (1 << victim_bit)
                self.words[victim_index] = self._apply_stuck(victim_index, flipped)

    def _apply_stuck(self, index, word):
        for (stuck_index, bit), value in self.stuck.items():
            if stuck_index == index:
                word = (word | (1 << bit)) if value else (word & ~(1 << bit))
        return word


# March C- BIST

MARCH_C_MINUS = [
    ("up", [("w", 0)]),
    ("up", [("r", 0), ("w", 1)]),
    ("up", [("r", 1), ("w", 0)]),
    ("down", [("r", 0), ("w", 1)]),
    ("down", [("r", 1), ("w", 0)]),
    ("up", [("r", 0)]),
]


def march_c_minus(banks):
    """Run March C- over all banks at once and return the fail map."""
    ones = (1 << WORD_W) - 1
    fail_map = 0
    for order, operations in MARCH_C_MINUS:
        addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
        for index in addresses:
            for operation, background in operations:
                pattern = ones if background else 0
                for number, bank in enumerate(banks):
                    if operation == "w":
                        bank.write(index, pattern)
                    elif bank.read(index) != pattern:
                        fail_map |= 1 << number
    return fail_map


def march_operation_count():
    return sum(len(operations) for _, operations in MARCH_C_MINUS) * WORDS


# lookup table

@dataclass
class LookupResult:
    hit: int
    action: int
    occupancy: int
    error: int


@dataclass
class ProbeResponse:
    hit: int = 0
    hit_loc: Location = None
    free: int = 0
    free_loc: Location = None
    kind: int = KIND_NONE
    loc: Location = None
    unc: int = 0
    word: int = 0


class Table:

    def __init__(self):
        self.banks = [Bank() for _ in range(BANK_COUNT)]

    def read_word(self, bank, index):
        return self.banks[bank].read(index)

    def write_word(self, bank, index, word):
        self.banks[bank].write(index, word)

    def clear(self):
        for bank in self.banks:
            for index in range(WORDS):
                bank.write(index, 0)

    def flip(self, location, bit):
        """Invert one stored bit of a slot, as an injected soft error."""
        bank = self.banks[location.bank_number]
        bank.words[location.index] ^= 1 << (SLOT_W * location.slot + bit)

    def decoded(self, location):
        word = self.read_word(location.bank_number, location.index)
        return decode_slot(word_slots(word)[location.slot])

    def lookup(self, key, serviced=(1 << STAGES) - 1):
        result = LookupResult(0, 0, 0, 0)
        for location in candidate_locations(key):
            if not (serviced >> location.stage) & 1:
                continue
            slot = self.decoded(location)
            if slot.uncorrectable:
                result.error = 1
            elif slot.valid:
                result.occupancy += 1
                if slot.key == key and not result.hit:
                    result.hit, result.action = 1, slot.action
        return result

    def probe(self, key, flag, victim):
        """Return the merged probe response; victim is (stage, bank, slot) or None."""
        response = ProbeResponse()
        returned = None
        for location in candidate_locations(key):
            slot = self.decoded(location)
            free = not slot.valid
            hit = slot.valid and slot.key == key

            # Record the first hit and the first free slot
            if hit and not response.hit:
                response.hit, response.hit_loc = 1, location
            if free and not response.free:
                response.free, response.free_loc = 1, location

            # Pick the word of the highest kind, the first of that kind
            if hit and not flag:
                kind = KIND_HIT
            elif free:
                kind = KIND_FREE
            elif victim == (location.stage, location.bank, location.slot) and not hit:
                kind = KIND_VICTIM
            else:
                kind = KIND_NONE
            if kind > response.kind:
                response.kind, returned = kind, location

        if returned is not None:
            response.loc = returned
            raw = self.read_word(returned.bank_number, returned.index)
            slots = []
            for number, raw_slot in enumerate(word_slots(raw)):
                decoded = decode_slot(raw_slot)
                response.unc |= int(decoded.uncorrectable) << number
                slots.append(decoded.slot)
            response.word = join_slots(slots)
        return response


# move engine

@dataclass
class CommandResult:
    result: int
    moves: int = 0
    probes: int = 0
    writes: list = field(default_factory=list)


@dataclass
class StoredSlot:
    slot: int
    uncorrectable: bool


class Engine:

    def __init__(self, table=None):
        self.table = table or Table()
        self.reset()

    def reset(self):
        self.pointer = 0
        self.slot_bit = 0
        self.err_valid = 0
        self.err_loc = 0
        self.err_count = 0
        self.table.clear()

    # victim designation

    def _designate(self, used_pairs):
        for step in range(BANK_COUNT):
            pair = (self.pointer + step) % BANK_COUNT
            if (pair // BANKS, pair % BANKS) not in used_pairs:
                victim = (pair // BANKS, pair % BANKS, self.slot_bit)
                self.pointer = (pair + 1) % BANK_COUNT
                if self.pointer == 0:
                    self.slot_bit ^= 1
                return victim
        return None

    # probe and word store

    def _probe(self, key, flag, victim, store, command):
        response = self.table.probe(key, flag, victim)
        command.probes += 1
        if response.loc is None:
            return response
        slots = word_slots(response.word)
        address = (response.loc.bank_number, response.loc.index)
        store.setdefault(address, [StoredSlot(slots[n], bool((response.unc >> n) & 1)) for n in range(SLOTS)])

        # Log every uncorrectable slot of the returned word, slot 0 first
        for number in range(SLOTS):
            if (response.unc >> number) & 1:
                location = Location(response.loc.stage, response.loc.bank, response.loc.index, number)
                self.err_valid = 1
                self.err_loc = location.pack()
                self.err_count = min(self.err_count + 1, 0xFFFF)
        return response

    def _write(self, location, slot_value, store, command):
        address = (location.bank_number, location.index)
        stored = store[address]
        stored[location.slot] = StoredSlot(slot_value, False)

        # Encode every slot except an untouched uncorrectable one, kept raw
        slots = []
        for entry in stored:
            slots.append(entry.slot if entry.uncorrectable else encode_slot(entry.slot))
        self.table.write_word(location.bank_number, location.index, join_slots(slots))
        command.writes.append(location)

    def _stored_entry(self, location, store):
        entry = store[(location.bank_number, location.index)][location.slot]
        return entry.slot & KEY_MASK, (entry.slot >> ACTION_LSB) & ACTION_MASK

    # commands

    def insert(self, key, action):
        command = CommandResult(RESULT_NONE)
        store = {}
        used_pairs = set()

        # Probe the new key
        victim = self._designate(used_pairs)
        response = self._probe(key, 0, victim, store, command)
        if response.hit:
            self._write(response.hit_loc, make_slot(key, 1, action), store, command)
            command.result = RESULT_UPDATED
            return command
        if response.free:
            self._write(response.free_loc, make_slot(key, 1, action), store, command)
            command.result = RESULT_INSERTED
            return command

        # Walk the victims until a probe finds a free slot
        path = []
        while True:
            if response.kind != KIND_VICTIM or len(path) == MAX_MOVES:
                command.result = RESULT_FULL
                return command
            location = response.loc
            path.append(location)
            used_pairs.add((location.stage, location.bank))
            victim_key, _ = self._stored_entry(location, store)
            victim = self._designate(used_pairs)
            response = self._probe(victim_key, 1, victim, store, command)
            if response.free:
                break

        # Move the entries back along the path, the last first
        target = response.free_loc
        for location in reversed(path):
            victim_key, victim_action = self._stored_entry(location, store)
            self._write(target, make_slot(victim_key, 1, victim_action), store, command)
            target = location
        self._write(target, make_slot(key, 1, action), store, command)
        command.result = RESULT_INSERTED
        command.moves = len(path)
        return command

    def delete(self, key):
        command = CommandResult(RESULT_NONE)
        store = {}
        response = self._probe(key, 0, (0, 0, 0), store, command)
        if not response.hit:
            command.result = RESULT_NOT_FOUND
            return command
        self._write(response.hit_loc, 0, store, command)
        command.result = RESULT_DELETED
        return command

    def bist(self):
        fail_map = march_c_minus(self.table.banks)
        return (RESULT_BIST_FAIL if fail_map else RESULT_BIST_PASS), fail_map

    def lookup(self, key):
        return self.table.lookup(key)

    def err_log(self):
        return (self.err_count << 16) | (self.err_loc << 1) | self.err_valid

    def write_err_log(self, data, strobe):
        """Write ERR_LOG (release 1.1): bit 0 under strobe 0 clears the log."""
        if strobe & 1 and data & 1:
            self.err_valid = 0
            self.err_loc = 0
            self.err_count = 0
        return RESPONSE_OKAY

    def entries(self):
        """Return every valid slot as {location: (key, action)}."""
        found = {}
        for number, bank in enumerate(self.table.banks):
            for index in range(WORDS):
                word = bank.read(index)
                if not word:
                    continue
                for slot, raw in enumerate(word_slots(word)):
                    decoded = decode_slot(raw)
                    if decoded.valid:
                        location = Location(number // BANKS, number % BANKS, index, slot)
                        found[location] = (decoded.key, decoded.action)
        return found
