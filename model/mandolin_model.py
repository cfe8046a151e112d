from dataclasses import dataclass

# SIZES
PIXEL_BITS = 12
BEAT_PIXELS = 8
COEF_BITS = 12
BAND_BITS = 16
BAND_MAX = (1 << BAND_BITS) - 1
NUM_MACS = 10
NODE_ROWS = 4
NODE_COLS = 6
NODES = NODE_ROWS * NODE_COLS
NODE_WORDS = 40
CLASS_COEFS = 16
NODE_ENTRIES = NODE_WORDS * CLASS_COEFS
MAX_DATA_BEATS = 80
TILE_SUPERPIXELS = 8
LANES = 4
GRID_FRAC = 12
MAX_ROW = {1: 409, 0: 512}

# PACKET TYPES
PACKET_CONFIG = 0
PACKET_COEF = 1

# TUSER CODES
TUSER_LINE = 0b00
TUSER_FRAME = 0b01
TUSER_DATA = 0b10
TUSER_HEADER = 0b11


def side(mosaic):
    return 5 if mosaic else 4


def pixels_per_superpixel(mosaic):
    return side(mosaic) ** 2


def lane_word_count(mosaic):
    return -(-pixels_per_superpixel(mosaic) ** 2 // NUM_MACS)


def tiles_per_row(row_length):
    return -(-row_length // TILE_SUPERPIXELS)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit in s{bits}")
    return value & ((1 << bits) - 1)


def pack(fields, width):
    word = 0
    for index, value in enumerate(fields):
        if not 0 <= value < (1 << width):
            raise ValueError(f"field {index} value {value} exceeds {width} bits")
        word |= value << (width * index)
    return word


def unpack(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    mosaic: int = 1
    round_pos: int = 10
    row_length: int = 409
    rows: int = 217
    step_x: int = 0
    step_y: int = 0

    @property
    def side(self):
        return side(self.mosaic)

    @property
    def pixels(self):
        return pixels_per_superpixel(self.mosaic)

    @property
    def tiles(self):
        return tiles_per_row(self.row_length)

    def header(self):
        """Header word of a configuration packet that carries these fields."""
        return encode_config(self.mosaic, self.round_pos, self.row_length, self.rows,
                             self.step_x, self.step_y)


def encode_config(mosaic, round_pos, row_length, rows, step_x, step_y, packet_type=PACKET_CONFIG):
    if not (0 <= row_length < 1024 and 0 <= rows < 1024 and 0 <= round_pos < 16):
        raise ValueError("configuration field out of its bit range")
    word = packet_type
    word |= (mosaic & 1) << 4
    word |= round_pos << 8
    word |= row_length << 12
    word |= rows << 22
    word |= (step_x & 0xFFFF) << 32
    word |= (step_y & 0xFFFF) << 48
    return word


def decode_config(tdata):
    mosaic = (tdata >> 4) & 1
    round_pos = (tdata >> 8) & 0xF
    row_length = (tdata >> 12) & 0x3FF
    rows = (tdata >> 22) & 0x3FF
    step_x = (tdata >> 32) & 0xFFFF
    step_y = (tdata >> 48) & 0xFFFF

    # Clamps
    row_length = min(max(row_length, 1), MAX_ROW[mosaic])
    rows = max(rows, 1)

    return Config(mosaic, round_pos, row_length, rows, step_x, step_y)


# COEFFICIENT BANKS

def node_class(node):
    row, col = divmod(node, NODE_COLS)
    return (col & 1) | ((row & 1) << 1)


def node_slot(node):
    row, col = divmod(node, NODE_COLS)
    return (row >> 1) * 3 + (col >> 1)


class Banks:
    # A word never written reads as None, because the macros hold no defined value after reset

    def __init__(self):
        self.words = [[None] * NODE_WORDS for _ in range(NODES)]
        self.writes = []

    def write_word(self, node, word_index, entries):
        if len(entries) != CLASS_COEFS:
            raise ValueError("a class word holds 16 entries")
        self.words[node][word_index] = [to_signed(value, COEF_BITS) for value in entries]
        self.writes.append((node_class(node), node_slot(node) * NODE_WORDS + word_index,
                            pack([value & 0xFFF for value in entries], COEF_BITS)))

    def load_node(self, node, entries):
        padded = list(entries) + [0] * (NODE_ENTRIES - len(entries))
        for word_index in range(-(-len(entries) // CLASS_COEFS)):
            base = word_index * CLASS_COEFS
            self.write_word(node, word_index, padded[base:base + CLASS_COEFS])

    def entries(self, node, count):
        result = []
        for word_index in range(-(-count // CLASS_COEFS)):
            word = self.words[node][word_index]
            if word is None:
                raise ValueError(f"node {node} word {word_index} is read before it was loaded")
            result.extend(word)
        return result[:count]


# INTERPOLATION

def grid_position(tile, row, step_x, step_y):
    position_x = tile * step_x
    position_y = row * step_y

    if position_x >= 5 << GRID_FRAC:
        col, weight_x = 4, 256
    else:
        col, weight_x = position_x >> GRID_FRAC, (position_x >> 4) & 0xFF

    if position_y >= 3 << GRID_FRAC:
        grid_row, weight_y = 2, 256
    else:
        grid_row, weight_y = position_y >> GRID_FRAC, (position_y >> 4) & 0xFF

    return grid_row, col, weight_x, weight_y


def interpolate(banks, mosaic, tile, row, step_x, step_y):
    """Matrix of one tile, band-major, P*P signed entries."""
    count = pixels_per_superpixel(mosaic) ** 2
    grid_row, col, weight_x, weight_y = grid_position(tile, row, step_x, step_y)
    node = grid_row * NODE_COLS + col
    c00 = banks.entries(node, count)
    c10 = banks.entries(node + 1, count)
    c01 = banks.entries(node + NODE_COLS, count)
    c11 = banks.entries(node + NODE_COLS + 1, count)

    w00 = (256 - weight_x) * (256 - weight_y)
    w10 = weight_x * (256 - weight_y)
    w01 = (256 - weight_x) * weight_y
    w11 = weight_x * weight_y

    matrix = []
    for index in range(count):
        acc = c00[index] * w00 + c10[index] * w10 + c01[index] * w01 + c11[index] * w11
        matrix.append((acc + 32768) >> 16)
    return matrix


def lane_words(matrix, mosaic):
    """Ten s12 entries per lane word, zero beyond P*P."""
    count = pixels_per_superpixel(mosaic) ** 2
    if len(matrix) != count:
        raise ValueError("matrix size does not match the mosaic")
    padded = list(matrix) + [0] * (NUM_MACS * lane_word_count(mosaic) - count)
    words = []
    for word_index in range(lane_word_count(mosaic)):
        chunk = padded[word_index * NUM_MACS:(word_index + 1) * NUM_MACS]
        words.append(pack([to_unsigned(value, COEF_BITS) for value in chunk], COEF_BITS))
    return words


# BAND ARITHMETIC

def round_band(total, round_pos, rounding="half_up"):
    trunc = total >> round_pos
    guard = (total >> (round_pos - 1)) & 1 if round_pos > 0 else 0
    sticky = 1 if round_pos > 1 and total & ((1 << (round_pos - 1)) - 1) else 0

    if rounding == "half_up":
        value = trunc + guard
    elif rounding == "half_even":
        value = trunc + (guard & (sticky | (trunc & 1)))
    else:
        raise ValueError(f"unknown rounding {rounding}")

    return min(max(value, 0), BAND_MAX)


def band_sums(pixels, matrix):
    count = len(pixels)
    return [sum(matrix[band * count + pixel] * pixels[pixel] for pixel in range(count))
            for band in range(count)]


def unmix(pixels, matrix, round_pos, rounding="half_up"):
    return [round_band(total, round_pos, rounding) for total in band_sums(pixels, matrix)]


# GATHERER

def superpixel_row(lines, mosaic, row_length):
    """Superpixels of one group, with missing lines and pixels read as zero."""
    size = side(mosaic)
    result = []
    for index in range(row_length):
        pixels = []
        for line_index in range(size):
            line = lines[line_index] if line_index < len(lines) else []
            for col in range(size):
                position = index * size + col
                pixels.append(line[position] if position < len(line) else 0)
        result.append(pixels)
    return result


def in_place_check(mosaic, row_length, groups, read_power=1):
    """Walk the in-place slot addressing and check every read against its write."""
    size = side(mosaic)
    count = size * row_length
    modulus = count - 1
    slots = {}

    def write_slot(index, group):
        return index if index == modulus else index * pow(row_length, group, modulus) % modulus

    def read_slot(index, group):
        return index if index == modulus else index * pow(row_length, group + read_power, modulus) % modulus

    for group in range(groups + 1):
        for index in range(count):
            # Read of the previous group at this index frees the slot this write takes
            if group > 0:
                superpixel, line = divmod(index, size)
                slot = read_slot(index, group - 1)
                expected = (group - 1, line * row_length + superpixel)
                if slots.get(slot) != expected:
                    raise AssertionError(f"group {group - 1} read {index} found {slots.get(slot)}, "
                                         f"expected {expected}")
                if slot != write_slot(index, group):
                    raise AssertionError(f"group {group} write {index} misses the freed slot")
            if group < groups:
                slots[write_slot(index, group)] = (group, index)
    return True


# DEAL ORDER

def lane_superpixels(row_length, tile, lane):
    first = tile * TILE_SUPERPIXELS + lane
    return [index for index in (first, first + LANES) if index < row_length]


def lane_tokens(config, rows_pixels, lane, matrix_index):
    """Tokens of one lane for one frame.

    rows_pixels[r][s] holds the pixels of superpixel s of row r, and
    matrix_index(r, n) names the matrix of tile n of row r.
    """
    tokens = []
    for row, superpixels in enumerate(rows_pixels):
        for tile in range(config.tiles):
            members = lane_superpixels(config.row_length, tile, lane)
            base = dict(mosaic=config.mosaic, round_pos=config.round_pos,
                        matrix=matrix_index(row, tile), row=row, tile=tile)
            if not members:
                tokens.append(dict(base, pixels=None, first=1, frame=0, index=None))
            for position, index in enumerate(members):
                tokens.append(dict(base, pixels=superpixels[index], first=int(position == 0),
                                   frame=0, index=index))
    if tokens:
        tokens[0]["frame"] = 1
    return tokens


# OUTPUT MERGE

def superpixel_beats(bands, mosaic):
    count = pixels_per_superpixel(mosaic)
    padded = list(bands) + [0] * (-count % 8)
    return [pack(padded[beat * 8:beat * 8 + 8], BAND_BITS) for beat in range(len(padded) // 8)]


def group_beats(bands_row, mosaic, frame_first, frame_last):
    """Output beats (tuser, tlast, tdata) of one superpixel row."""
    beats = []
    for bands in bands_row:
        for data in superpixel_beats(bands, mosaic):
            beats.append([0, 0, data])
    beats[0][0] |= int(frame_first)
    beats[-1][1] = 1
    if frame_last:
        beats[-1][0] |= 2
    return [tuple(beat) for beat in beats]


# TOP LEVEL

class Frame:
    def __init__(self, config):
        self.config = config
        self.groups = 0
        self.lines = []
        self.line = None
        self.complete = False


class TopModel:
    """Whole-block model from input beats to output beats, independent of timing."""

    def __init__(self, rounding="half_up"):
        self.rounding = rounding
        self.pending = Config()
        self.banks = Banks()
        self.frame = None
        self.packet = None
        self.output = []
        self.frames = []
        self.events = []

    # PACKETS

    def end_packet(self, cut):
        packet = self.packet
        self.packet = None
        if packet is None or packet["type"] != PACKET_COEF:
            return
        if packet["held"] is not None and not cut:
            self.banks.write_word(packet["node"], packet["beats"] // 2, packet["held"] + [0] * 8)
        if cut:
            self.events.append(("cut packet", packet["node"], packet["beats"]))

    def header(self, tdata):
        self.break_frame()
        packet_type = tdata & 0xF
        self.packet = dict(type=packet_type, node=None, beats=0, held=None)
        if packet_type == PACKET_CONFIG:
            self.pending = decode_config(tdata)
        elif packet_type == PACKET_COEF:
            node = (tdata >> 8) & 0x1F
            if node < NODES:
                self.packet["node"] = node
            else:
                self.packet["type"] = None
                self.events.append(("bad node", node))
        else:
            self.events.append(("unknown packet", packet_type))

    def data_beat(self, tdata):
        packet = self.packet
        if packet["type"] != PACKET_COEF or packet["beats"] >= MAX_DATA_BEATS:
            packet["beats"] += 1
            return
        entries = unpack(tdata, COEF_BITS, 8)
        if packet["beats"] % 2 == 0:
            packet["held"] = entries
        else:
            self.banks.write_word(packet["node"], packet["beats"] // 2, packet["held"] + entries)
            packet["held"] = None
        packet["beats"] += 1

    # FRAMES

    def emit_group(self, frame, lines, last):
        config = frame.config
        superpixels = superpixel_row(lines, config.mosaic, config.row_length)
        bands_row = []
        for index, pixels in enumerate(superpixels):
            tile = index // TILE_SUPERPIXELS
            matrix = self.matrix(config, tile, frame.groups)
            bands_row.append(unmix(pixels, matrix, config.round_pos, self.rounding))
        self.output.extend(group_beats(bands_row, config.mosaic, frame.groups == 0, last))
        self.frames[-1]["groups"].append(dict(superpixels=superpixels, bands=bands_row, last=last))
        frame.groups += 1

    def matrix(self, config, tile, row):
        key = (config.mosaic, config.step_x, config.step_y, tile, row)
        cache = self.frames[-1]["matrices"]
        if key not in cache:
            cache[key] = interpolate(self.banks, config.mosaic, tile, row,
                                     config.step_x, config.step_y)
        return cache[key]

    def break_frame(self):
        frame = self.frame
        self.frame = None
        if frame is None or frame.complete:
            return
        if frame.line is not None:
            frame.lines.append(frame.line)
            frame.line = None
        if frame.lines:
            self.emit_group(frame, frame.lines, True)
            self.frames[-1]["end"] = "cut in group"
        else:
            self.frames[-1]["end"] = "cut at boundary"

    def pixels(self, tuser, tlast, tdata):
        if tuser == TUSER_FRAME:
            self.break_frame()
            self.frame = Frame(self.pending)
            self.frames.append(dict(config=self.pending, groups=[], matrices={}, end=None))
        frame = self.frame
        if frame is None or frame.complete:
            return

        if frame.line is None:
            frame.line = []
        frame.line.extend(unpack(tdata, PIXEL_BITS, BEAT_PIXELS))
        if not tlast:
            return

        frame.lines.append(frame.line)
        frame.line = None
        if len(frame.lines) < frame.config.side:
            return
        last = frame.groups + 1 == frame.config.rows
        self.emit_group(frame, frame.lines, last)
        frame.lines = []
        if last:
            frame.complete = True
            self.frames[-1]["end"] = "complete"

    # BEATS

    def beat(self, tuser, tlast, tdata):
        if tuser == TUSER_HEADER:
            self.end_packet(cut=self.packet is not None)
            self.header(tdata)
            if tlast:
                self.end_packet(cut=False)
        elif tuser == TUSER_DATA:
            if self.packet is None:
                self.events.append(("stray packet beat",))
                return
            self.data_beat(tdata)
            if tlast:
                self.end_packet(cut=False)
        else:
            if self.packet is not None:
                self.end_packet(cut=True)
            self.pixels(tuser, tlast, tdata)

    def run(self, beats):
        for tuser, tlast, tdata in beats:
            self.beat(tuser, tlast, tdata)
        return self.output


def run_top(beats, rounding="half_up"):
    model = TopModel(rounding)
    model.run(beats)
    return model


# STIMULUS HELPERS

def config_packet(config, extra=()):
    beats = [(TUSER_HEADER, int(not extra), config.header())]
    for index, tdata in enumerate(extra):
        beats.append((TUSER_DATA, int(index == len(extra) - 1), tdata))
    return beats


def coef_packet(node, entries, header_bits=0):
    """Coefficient packet with eight s12 entries per data beat."""
    beats = [(TUSER_HEADER, 0, PACKET_COEF | (node << 8) | header_bits)]
    padded = list(entries) + [0] * (-len(entries) % 8)
    for beat in range(len(padded) // 8):
        chunk = padded[beat * 8:beat * 8 + 8]
        beats.append((TUSER_DATA, 0, pack([to_unsigned(value, COEF_BITS) for value in chunk],
                                          COEF_BITS)))
    beats[-1] = (beats[-1][0], 1, beats[-1][2])
    return beats


def line_beats(pixels, first_of_frame=False):
    padded = list(pixels) + [0] * (-len(pixels) % 8)
    beats = []
    for beat in range(len(padded) // 8):
        beats.append((TUSER_LINE, 0, pack(padded[beat * 8:beat * 8 + 8], PIXEL_BITS)))
    if first_of_frame:
        beats[0] = (TUSER_FRAME, 0, beats[0][2])
    beats[-1] = (beats[-1][0], 1, beats[-1][2])
    return beats


def frame_beats(lines):
    beats = []
    for index, line in enumerate(lines):
        beats.extend(line_beats(line, index == 0))
    return beats


def engine_frame_word(config):
    return ((config.mosaic << 56) | (config.row_length << 46) | (config.rows << 36)
            | (config.step_x << 20) | (config.step_y << 4))


def engine_words(banks, config):
    """Lane words of every tile of one frame, rows in order, tiles row-major."""
    words = []
    for row in range(config.rows):
        for tile in range(config.tiles):
            matrix = interpolate(banks, config.mosaic, tile, row, config.step_x, config.step_y)
            words.extend(lane_words(matrix, config.mosaic))
    return words


def token_word(token):
    data = 0
    if token["pixels"] is not None:
        data = pack(token["pixels"], PIXEL_BITS)
    word = data
    word |= int(token["pixels"] is None) << 300
    word |= token["first"] << 301
    word |= token["frame"] << 302
    word |= token["mosaic"] << 303
    word |= token["round_pos"] << 304
    word |= token["matrix"] << 308
    return word

