# ==========================================================================
# test_model.py   Hand-worked checks of the reference model
# ==========================================================================

import random
import sys

import numpy as np

from blob_merger import BlobMerger, Record, merge_records
from block import Block, pack_descriptor
from cleanup import line_runs
from encoder import (Recipe, decode_constants, decode_weights, encode_constants,
                     encode_weights, recipe_weight_words, requantize, score_line, slot_cycles)
from line_input import (CameraReceiver, blend_pixel, camera_beats, correct_pixel,
                        line_length, stitch, stitch_sources)


def window_recipe():
    recipe = Recipe(s1=2, s2=1, s3=3)
    recipe.w1[0] = [1] * 9
    recipe.w1[1][4] = -2
    recipe.b1[0:2] = [-12, 30]
    recipe.w2[0][0:2] = [2, -4]
    recipe.w2[1][1] = 3
    recipe.b2[1] = 1
    recipe.w3[0][1] = 5
    recipe.w3[1][0] = 1
    recipe.b3 = [-7, 100]
    return recipe


def lane_bytes(word, tree):
    return [(word >> (8 * (8 * tree + i))) & 0xFF for i in range(8)]


# --------------------------------------------------------------------------
# Encoder
# --------------------------------------------------------------------------

def test_single_window():
    # Centre pixel: a1 = (450, -100) gives h1 = (100, 5), h2 = (90, 8),
    # o = (-2, 111). Left edge: a1 = (270, -80) gives h1 = (55, 10),
    # h2 = (35, 16), o = (3, 104).
    rows = [[10, 20, 30], [40, 50, 60], [70, 80, 90]]
    scores = score_line(rows, window_recipe())
    assert scores[1] == 113
    assert scores[0] == 101


def test_requantize_negative_accumulator():
    accumulator = np.array([-300, -37, -1], dtype=np.int64)
    assert requantize(accumulator, 4, 10, 0, 255).tolist() == [0, 7, 9]
    assert requantize(accumulator, 4, 10, -2048, 2047).tolist() == [-9, 7, 9]
    assert requantize(accumulator, 3, 0, -2048, 2047).tolist() == [-38, -5, -1]


def random_weights(generator):
    recipe = window_recipe()
    recipe.w1 = [[generator.randint(-128, 127) for _ in range(9)] for _ in range(8)]
    recipe.w3 = [[generator.randint(-128, 127) for _ in range(8)] for _ in range(2)]
    return recipe


def test_slot_map_round_trip():
    generator = random.Random(3)
    recipe = random_weights(generator)
    for mac_columns in (32, 40):
        packed = encode_weights(recipe, mac_columns, lambda: generator.randint(0, 255))
        assert len(packed) == recipe_weight_words(mac_columns) == 5
        decoded = Recipe()
        decode_weights(packed, mac_columns, decoded)
        assert (decoded.w1, decoded.w2, decoded.w3) == (recipe.w1, recipe.w2, recipe.w3)

    # Word 2 holds tree cycles 8 to 11: input 8 of every layer-1 output in
    # bytes 7:0, then layer 2 output 0. Bytes 31:24 of word 4 would hold
    # tree cycle 19, so no column reads them.
    packed = encode_weights(recipe, 32, lambda: 0)
    assert lane_bytes(packed[2], 1) == [2, 0xFC, 0, 0, 0, 0, 0, 0]
    assert lane_bytes(packed[2], 0) == [row[8] & 0xFF for row in recipe.w1]
    assert lane_bytes(packed[4], 2) == [value & 0xFF for value in recipe.w3[1]]
    assert lane_bytes(packed[4], 3) == [0] * 8


def test_forty_columns_keep_the_table():
    recipe = random_weights(random.Random(5))
    words = {}
    for mac_columns in (32, 40):
        filler = random.Random(7)
        words[mac_columns] = encode_weights(recipe, mac_columns, lambda: filler.randint(0, 255))
    assert words[40] == words[32]
    assert (slot_cycles(32), slot_cycles(40)) == (5, 4)

    decoded = Recipe()
    decode_weights(words[32], 40, decoded)
    assert (decoded.w1, decoded.w2, decoded.w3) == (recipe.w1, recipe.w2, recipe.w3)


def test_other_column_counts_refused():
    for mac_columns in (24, 48):
        for use in (slot_cycles, recipe_weight_words, lambda m: encode_weights(Recipe(), m, lambda: 0),
                    lambda m: Block(m)):
            try:
                use(mac_columns)
            except ValueError as error:
                assert "MAC_COLUMNS" in str(error)
            else:
                raise AssertionError(f"{mac_columns} columns accepted")


def test_constants_word():
    recipe = window_recipe()
    word = encode_constants(recipe, reserved=0xABCDEF1)
    assert (word >> 216) & 0xFFF == 0x312
    assert (word >> 192) & 0xFFF == 0xFF9
    decoded = Recipe()
    decode_constants(word, decoded)
    assert (decoded.b1, decoded.b2, decoded.b3) == (recipe.b1, recipe.b2, recipe.b3)
    assert (decoded.s1, decoded.s2, decoded.s3) == (2, 1, 3)


# --------------------------------------------------------------------------
# Line input
# --------------------------------------------------------------------------

def test_flat_field():
    assert correct_pixel(100, 10, 128) == 90
    assert correct_pixel(5, 10, 200) == 0
    assert correct_pixel(200, 0, 255) == 255
    assert correct_pixel(3, 4, 64) == 0


def test_stitch_segments():
    # Overlaps 8, 100 and 254 give h = 0, 46, 123 and L = 8192 - 362.
    overlaps = [8, 100, 254]
    sources = stitch_sources(overlaps)
    assert line_length(overlaps) == len(sources) == 7830
    assert sources[2039] == [(0, 2039)]
    assert sources[2040] == [(0, 2040), (1, 0)]
    assert sources[2048] == [(1, 8)]
    assert sources[4033] == [(1, 1993)]
    assert sources[4034] == [(1, 1994), (2, 46)]
    assert sources[5905] == [(2, 1917), (3, 123)]
    assert sources[5913] == [(3, 131)]
    assert sources[-1] == [(3, 2047)]
    assert blend_pixel(200, 40, 3) == 130
    assert line_length([8, 8, 8]) == 8000

    cameras = [[(7 * p + 31 * c) % 256 for p in range(2048)] for c in range(4)]
    line = stitch(cameras, overlaps)
    assert line[4036] == blend_pixel(cameras[1][1996], cameras[2][48], 2)
    assert line[5000] == cameras[2][54 + 5000 - 4042]


def test_early_end_of_line():
    receiver = CameraReceiver()
    pixels = [9] * 40 + [0] * 2008
    for beat in camera_beats(pixels, last_beat=9):
        receiver.beat(*beat)
    assert receiver.lines == [(pixels, True)]


# --------------------------------------------------------------------------
# Cleanup and merger
# --------------------------------------------------------------------------

def test_cleanup_reach():
    scores = [0] * 40
    scores[10] = 200
    assert line_runs(scores, 128, 1) == ([(6, 14, 200)], 0)
    assert line_runs(scores, 128, 2) == ([], 0)


def test_two_line_merge():
    merger = BlobMerger()
    assert merger.line(0, [(10, 20, 50), (30, 40, 70)], 0) == ([], 0)
    assert merger.line(1, [(21, 29, 60)], 0) == ([], 0)
    assert len(merger.open_blobs()) == 1
    descriptors, _ = merger.line(2, [], 0)
    assert [d.record for d in descriptors] == [Record(10, 40, 0, 1, 31, 70)]
    assert pack_descriptor(descriptors[0]) == 0x046_00001F_0001_0000_0028_000A


def test_wrapped_line_numbers():
    old = Record(0, 5, 65534, 65535, 12, 3)
    new = Record(4, 9, 1, 1, 6, -2)
    assert merge_records(old, new, 1) == Record(0, 9, 65534, 1, 18, 3)


def test_height_split():
    merger = BlobMerger()
    merger.line(0, [(0, 9, 5)], 2)
    descriptors, _ = merger.line(1, [(0, 9, 5)], 2)
    assert [(d.record.y_min, d.record.y_max, d.split) for d in descriptors] == [(0, 1, True)]
    descriptors = merger.flush()
    assert descriptors == []


def test_block_spot_to_flush():
    # Identity tables, score equal to the centre pixel, a spot at stitched
    # pixels 100 to 103 on two lines, then a flush.
    block = Block()
    for address in range(0x4000, 0x8000, 4):
        assert block.write(address, 0x80008000)
    recipe = Recipe(s1=6, s2=6, s3=6)
    recipe.w1[0][4] = recipe.w2[0][0] = recipe.w3[1][0] = 64
    words = encode_weights(recipe, 32, lambda: 0xEE) + [0] * 2 + [encode_constants(recipe)]
    for w, word in enumerate(words):
        for j in range(8):
            assert block.write(0x8000 + 32 * (16 + w) + 4 * j, (word >> (32 * j)) & 0xFFFFFFFF)
    assert block.write(0x001C, 128)
    assert block.write(0x0004, 1 | 2 << 1)

    camera = [0] * 100 + [200] * 4 + [0] * 1944
    for _ in range(2):
        block.send_line([(camera, 511)] + [([0] * 2048, 511)] * 3)
    assert block.beats == []
    assert block.write(0x0008, 1)
    assert block.beats == [(True, 0x20_0C8_000018_0001_0000_006B_0060)]
    assert block.read(0x002C) == 2


def test_block_registers():
    block = Block()
    assert block.write(0x0010, 0x1FF)
    assert block.read(0x0010) == 0xFF
    assert block.read(0x0028) == 8192 - 254 - 64 - 64
    assert block.write(0x0004, 1)
    assert not block.write(0x8000, 0)
    assert block.read(0x000C) == 4


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
