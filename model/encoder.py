# ==========================================================================
# encoder.py   Weight table slot map and INT8 network
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

TREE_WIDTH      = 8
TREE_CYCLES     = 19
RECIPE_WORDS    = 8
CONSTANTS_WORD  = 7
WEIGHT_WORDS    = 64
LAYER_1_INPUTS  = 9
HIDDEN          = 8
OUTPUTS         = 2

# The weight table keeps the word layout of release 1.x, four trees of
# eight columns a word, whatever the number of MAC columns.
MAC_COLUMN_CHOICES = (32, 40)
LAYOUT_COLUMNS     = 32
LAYOUT_TREES       = LAYOUT_COLUMNS // TREE_WIDTH


def trees(mac_columns):
    if mac_columns not in MAC_COLUMN_CHOICES:
        raise ValueError(f"MAC_COLUMNS must be 32 or 40, not {mac_columns}; "
                         f"the weight table holds the 32-column word layout")
    return mac_columns // TREE_WIDTH


def slot_cycles(mac_columns):
    """Core cycles a scored pixel."""
    return -(-TREE_CYCLES // trees(mac_columns))


def table_layout(mac_columns):
    """Columns of the weight word layout that mac_columns reads."""
    trees(mac_columns)
    return LAYOUT_COLUMNS


def recipe_weight_words(mac_columns):
    """Number of weight words of a recipe, held from its word 0 on."""
    trees(mac_columns)
    return -(-TREE_CYCLES // LAYOUT_TREES)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Recipe:
    w1: list = field(default_factory=lambda: [[0] * LAYER_1_INPUTS for _ in range(HIDDEN)])
    w2: list = field(default_factory=lambda: [[0] * HIDDEN for _ in range(HIDDEN)])
    w3: list = field(default_factory=lambda: [[0] * HIDDEN for _ in range(OUTPUTS)])
    b1: list = field(default_factory=lambda: [0] * HIDDEN)
    b2: list = field(default_factory=lambda: [0] * HIDDEN)
    b3: list = field(default_factory=lambda: [0] * OUTPUTS)
    s1: int = 0
    s2: int = 0
    s3: int = 0


# --------------------------------------------------------------------------
# Slot map
# --------------------------------------------------------------------------

def column_weight(q, i):
    """Return (layer, output, input) that column i of tree cycle q feeds, or None."""
    if q < 8:
        return 1, q, i
    if q == 8:
        return 1, i, 8
    if q < 17:
        return 2, q - 9, i
    if q < TREE_CYCLES:
        return 3, q - 17, i
    return None


def weight_slots(mac_columns):
    """Yield (word, byte, layer, output, input) for every weight of a recipe."""
    for q in range(recipe_weight_words(mac_columns) * LAYOUT_TREES):
        for i in range(TREE_WIDTH):
            work = column_weight(q, i)
            if work is not None:
                yield (q // LAYOUT_TREES, TREE_WIDTH * (q % LAYOUT_TREES) + i) + work


def decode_weights(words, mac_columns, recipe):
    layers = {1: recipe.w1, 2: recipe.w2, 3: recipe.w3}
    for word, byte, layer, output, source in weight_slots(mac_columns):
        if words[word] is None:
            raise ValueError(f"weight word {word} of the recipe used before it was written")
        layers[layer][output][source] = signed(words[word] >> (8 * byte), 8)


def encode_weights(recipe, mac_columns, filler):
    """Pack the weights into slot words; bytes that no column reads come from filler()."""
    word_count = recipe_weight_words(mac_columns)
    bytes_of = [[None] * 32 for _ in range(word_count)]
    layers = {1: recipe.w1, 2: recipe.w2, 3: recipe.w3}
    for word, byte, layer, output, source in weight_slots(mac_columns):
        bytes_of[word][byte] = layers[layer][output][source] & 0xFF

    words = []
    for row in bytes_of:
        value = 0
        for byte, content in enumerate(row):
            value |= (filler() if content is None else content) << (8 * byte)
        words.append(value)
    return words


# --------------------------------------------------------------------------
# Constants word
# --------------------------------------------------------------------------

CONSTANT_FIELDS = (
    [("b1", k, 12 * k, 12) for k in range(HIDDEN)]
    + [("b2", k, 96 + 12 * k, 12) for k in range(HIDDEN)]
    + [("b3", 0, 192, 12), ("b3", 1, 204, 12)]
)
SHIFT_FIELDS = [("s1", 216), ("s2", 220), ("s3", 224)]


def decode_constants(word, recipe):
    for name, index, low, width in CONSTANT_FIELDS:
        getattr(recipe, name)[index] = signed(word >> low, width)
    for name, low in SHIFT_FIELDS:
        setattr(recipe, name, (word >> low) & 0xF)


def encode_constants(recipe, reserved=0):
    word = reserved << 228
    for name, index, low, width in CONSTANT_FIELDS:
        word |= (getattr(recipe, name)[index] & ((1 << width) - 1)) << low
    for name, low in SHIFT_FIELDS:
        word |= (getattr(recipe, name) & 0xF) << low
    return word


# --------------------------------------------------------------------------
# Network
# --------------------------------------------------------------------------

def requantize(accumulator, shift, bias, low, high):
    return np.clip((accumulator >> shift) + np.asarray(bias, dtype=np.int64), low, high)


def windows(rows, length):
    """Rows are the top, centre and bottom lines, None where unwritten."""
    padded = np.zeros((3, length + 2), dtype=np.int64)
    for r, row in enumerate(rows):
        if row is not None:
            padded[r, 1:length + 1] = row
    return np.stack([padded[i // 3, i % 3:i % 3 + length] for i in range(LAYER_1_INPUTS)], axis=1)


def network(window, recipe):
    w1 = np.array(recipe.w1, dtype=np.int64)
    w2 = np.array(recipe.w2, dtype=np.int64)
    w3 = np.array(recipe.w3, dtype=np.int64)
    h1 = requantize(window @ w1.T, recipe.s1, recipe.b1, 0, 255)
    h2 = requantize(h1 @ w2.T, recipe.s2, recipe.b2, 0, 255)
    out = requantize(h2 @ w3.T, recipe.s3, recipe.b3, -2048, 2047)
    return out[:, 1] - out[:, 0]


def score_line(rows, recipe):
    length = len(rows[1])
    return network(windows(rows, length), recipe).tolist()
