# ==========================================================================
# block.py   Registers, pipeline control and descriptor stream
# ==========================================================================

from blob_merger import BlobMerger
from cleanup import line_runs
from encoder import (CONSTANTS_WORD, RECIPE_WORDS, WEIGHT_WORDS, Recipe, decode_constants,
                     decode_weights, recipe_weight_words, score_line, signed, trees)
from line_input import (CAMERAS, FFC_WORDS, CameraReceiver, camera_beats, correct_camera,
                        line_length, overlap_in_use, stitch)

# --------------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------------

ID               = 0x0000
CONTROL          = 0x0004
COMMAND          = 0x0008
STATUS           = 0x000C
SEAM0            = 0x0010
SEAM1            = 0x0014
SEAM2            = 0x0018
THRESHOLD        = 0x001C
CLEANUP_K        = 0x0020
HEIGHT_LIMIT     = 0x0024
LINE_LENGTH      = 0x0028
LINE_COUNT       = 0x002C
RUN_OVERFLOW     = 0x0030
LABELS_EXHAUSTED = 0x0034
SPLITS           = 0x0038
BLOBS_DISCARDED  = 0x003C
LINES_DISCARDED  = 0x0040
FRAMING_ERRORS   = 0x0044
FAB_DISCARDS     = 0x0048
FFC_TABLE        = 0x4000
WEIGHT_TABLE     = 0x8000
RING_STATUS      = 0xFFFC

SEAMS            = (SEAM0, SEAM1, SEAM2)
COUNTERS         = (LINE_COUNT, RUN_OVERFLOW, LABELS_EXHAUSTED, SPLITS, BLOBS_DISCARDED,
                    LINES_DISCARDED, FAB_DISCARDS)

ID_VALUE         = 0x44534531
COMMAND_FLUSH    = 0x1
COMMAND_CLEAR    = 0x2
STATUS_REFUSED   = 0x4
COUNTER_LIMIT    = 0xFFFF
FRAMING_LIMIT    = 0xFF

FFC_CAMERA_SPAN  = 0x1000
FFC_WORD_SPAN    = 16
FFC_LANES        = 4
WEIGHT_WORD_SPAN = 32
WEIGHT_LANES     = 8
LANE_SPAN        = 4


class Unspecified(Exception):
    """The specification leaves the outcome of this situation open."""


# --------------------------------------------------------------------------
# Descriptor format
# --------------------------------------------------------------------------

def pack_descriptor(descriptor):
    record = descriptor.record
    return (record.x_min
            | record.x_max << 16
            | record.y_min << 32
            | record.y_max << 48
            | record.area << 64
            | (record.peak & 0x1FFF) << 88
            | int(descriptor.split) << 104
            | int(descriptor.flush) << 105)


# --------------------------------------------------------------------------
# Block
# --------------------------------------------------------------------------

class Block:

    def __init__(self, mac_columns=40):
        trees(mac_columns)
        self.mac_columns = mac_columns
        self.ffc_tables = [[None] * FFC_WORDS for _ in range(CAMERAS)]
        self.weights = [None] * WEIGHT_WORDS
        self.beats = []
        self.history = []
        self.reset()

    def reset(self):
        self.enable = 0
        self.recipe = 0
        self.seams = [64] * len(SEAMS)
        self.threshold = 0
        self.cleanup_k = 1
        self.height_limit = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.framing_errors = [0] * CAMERAS
        self.refused = False
        self.staging = [None] * WEIGHT_LANES
        self.receivers = [CameraReceiver() for _ in range(CAMERAS)]
        self.merger = BlobMerger()
        self._restart()

    def _restart(self):
        self.line_number = 0
        self.rows = [None, None]
        self.newest = None
        self.recipe_active = self.recipe
        self.constants = self.weights[RECIPE_WORDS * self.recipe + CONSTANTS_WORD]
        self.merger.clear()

    def _count(self, address, amount):
        self.counters[address] = min(COUNTER_LIMIT, self.counters[address] + amount)

    def overlaps(self):
        return [overlap_in_use(seam) for seam in self.seams]

    # ----------------------------------------------------------------------
    # Ring writes
    # ----------------------------------------------------------------------

    def write(self, address, data):
        """Make one ring write; return True for an ok response."""
        data &= 0xFFFFFFFF
        if address & 3:
            return False

        if FFC_TABLE <= address < WEIGHT_TABLE:
            offset = address - FFC_TABLE
            camera = offset // FFC_CAMERA_SPAN
            word = offset % FFC_CAMERA_SPAN // FFC_WORD_SPAN
            lane = offset % FFC_WORD_SPAN // LANE_SPAN
            return self._table_write(self.ffc_tables[camera], word, lane, FFC_LANES, data)

        if WEIGHT_TABLE <= address < WEIGHT_TABLE + WEIGHT_WORDS * WEIGHT_WORD_SPAN:
            offset = address - WEIGHT_TABLE
            word = offset // WEIGHT_WORD_SPAN
            lane = offset % WEIGHT_WORD_SPAN // LANE_SPAN
            written = self._table_write(self.weights, word, lane, WEIGHT_LANES, data)
            if written and lane == WEIGHT_LANES - 1:
                self._constants_written(word)
            return written

        if address in SEAMS:
            if self.enable:
                self.refused = True
                return False
            self.seams[SEAMS.index(address)] = data & 0xFF
        elif address == CONTROL:
            self._control(data & 1, (data >> 1) & 7)
        elif address == COMMAND:
            if data & COMMAND_FLUSH and data & COMMAND_CLEAR:
                raise Unspecified("FLUSH and CLEAR_COUNTERS in one write")
            if data & COMMAND_CLEAR:
                self.counters = dict.fromkeys(COUNTERS, 0)
                self.framing_errors = [0] * CAMERAS
            if data & COMMAND_FLUSH:
                self._flush()
        elif address == STATUS:
            if data & STATUS_REFUSED:
                self.refused = False
        elif address == THRESHOLD:
            self.threshold = data & 0x1FFF
        elif address == CLEANUP_K:
            self.cleanup_k = data & 0xF
        elif address == HEIGHT_LIMIT:
            self.height_limit = data & 0xFFFF
        elif not self._readable(address):
            return False
        return True

    def _table_write(self, table, word, lane, lanes, data):
        # The model takes ring accesses between lines with the pipeline idle,
        # so STATUS.DRAINING is low here and only ENABLE refuses.
        if self.enable:
            self.refused = True
            return False
        if lane < lanes - 1:
            self.staging[lane] = data
            return True

        parts = self.staging[:lanes - 1] + [data]
        if None in parts:
            raise Unspecified("top lane written before every lower lane since reset")
        table[word] = sum(part << (32 * j) for j, part in enumerate(parts))
        return True

    def _constants_written(self, word):
        if word != RECIPE_WORDS * self.recipe + CONSTANTS_WORD:
            return
        # A pending recipe change copies this word again when it is applied.
        if self.recipe_active == self.recipe:
            self.constants = self.weights[word]

    def _control(self, enable, recipe):
        rising = enable and not self.enable
        self.enable = enable
        self.recipe = recipe
        if rising:
            self._enable_pipeline()

    def _enable_pipeline(self):
        open_labels = self.merger.open_blobs()
        if any(self.merger.records[label] is None for label in open_labels):
            raise Unspecified("pipeline enable while a split blob has an empty record")
        self._count(BLOBS_DISCARDED, len(open_labels))
        self.counters[LINE_COUNT] = 0
        self._restart()

    # ----------------------------------------------------------------------
    # Ring reads
    # ----------------------------------------------------------------------

    def _readable(self, address):
        return address in (ID, CONTROL, COMMAND, STATUS, THRESHOLD, CLEANUP_K, HEIGHT_LIMIT,
                           LINE_LENGTH, FRAMING_ERRORS, RING_STATUS) + SEAMS + COUNTERS

    def read(self, address):
        """Make one ring read; return the data, or None for an error response."""
        if address & 3:
            return None

        if FFC_TABLE <= address < WEIGHT_TABLE + WEIGHT_WORDS * WEIGHT_WORD_SPAN:
            if self.enable:
                self.refused = True
                return None
            if address < WEIGHT_TABLE:
                offset = address - FFC_TABLE
                word = self.ffc_tables[offset // FFC_CAMERA_SPAN][offset % FFC_CAMERA_SPAN // FFC_WORD_SPAN]
                lane = offset % FFC_WORD_SPAN // LANE_SPAN
            else:
                offset = address - WEIGHT_TABLE
                word = self.weights[offset // WEIGHT_WORD_SPAN]
                lane = offset % WEIGHT_WORD_SPAN // LANE_SPAN
            if word is None:
                raise Unspecified("table word read before it was written")
            return (word >> (32 * lane)) & 0xFFFFFFFF

        if address in COUNTERS:
            return self.counters[address]
        if address in SEAMS:
            return self.seams[SEAMS.index(address)]
        values = {
            ID:             ID_VALUE,
            CONTROL:        self.enable | self.recipe << 1,
            COMMAND:        0,
            STATUS:         STATUS_REFUSED if self.refused else 0,
            THRESHOLD:      self.threshold,
            CLEANUP_K:      self.cleanup_k,
            HEIGHT_LIMIT:   self.height_limit,
            LINE_LENGTH:    line_length(self.overlaps()),
            FRAMING_ERRORS: sum(count << (8 * camera) for camera, count in enumerate(self.framing_errors)),
            RING_STATUS:    0,
        }
        return values.get(address)

    # ----------------------------------------------------------------------
    # Camera lines and stitching
    # ----------------------------------------------------------------------

    def send_line(self, cameras):
        """Send one line on each camera, given as (pixels, last beat)."""
        for receiver, (pixels, last_beat) in zip(self.receivers, cameras):
            for beat in camera_beats(pixels, last_beat):
                receiver.beat(*beat)
        while all(receiver.lines for receiver in self.receivers):
            self._take_line([receiver.lines.pop(0) for receiver in self.receivers])

    def _take_line(self, lines):
        errors = [error for _, error in lines]
        if not self.enable:
            if any(errors):
                raise Unspecified("framing error in a line discarded while ENABLE is low")
            return

        for camera, error in enumerate(errors):
            if error:
                self.framing_errors[camera] = min(FRAMING_LIMIT, self.framing_errors[camera] + 1)

        corrected = [correct_camera(pixels, table) for (pixels, _), table in zip(lines, self.ffc_tables)]
        line = stitch(corrected, self.overlaps())

        if self.rows[1] is not None:
            self._score([self.rows[0], self.rows[1], line], self.newest)
        self.rows = [self.rows[1], line]
        self.newest = self.line_number
        self.line_number = (self.line_number + 1) % (1 << 16)

    # ----------------------------------------------------------------------
    # Scoring, merging and output
    # ----------------------------------------------------------------------

    def _score(self, rows, y):
        lengths = {len(row) for row in rows if row is not None} | {line_length(self.overlaps())}
        if len(lengths) != 1:
            raise Unspecified("line length changed between the rows of one window")

        if self.recipe != self.recipe_active:
            self.recipe_active = self.recipe
            self.constants = self.weights[RECIPE_WORDS * self.recipe + CONSTANTS_WORD]
        if self.constants is None:
            raise ValueError(f"constants word of recipe {self.recipe_active} used before it was written")

        recipe = Recipe()
        decode_constants(self.constants, recipe)
        base = RECIPE_WORDS * self.recipe_active
        decode_weights(self.weights[base:base + recipe_weight_words(self.mac_columns)], self.mac_columns, recipe)

        scores = score_line(rows, recipe)
        runs, overflow = line_runs(scores, signed(self.threshold, 13), self.cleanup_k)
        self._count(RUN_OVERFLOW, overflow)
        self._count(LINE_COUNT, 1)

        descriptors, exhausted = self.merger.line(y, runs, self.height_limit)
        self._count(LABELS_EXHAUSTED, exhausted)
        self._count(SPLITS, sum(descriptor.split for descriptor in descriptors))
        self.history.append(("line", y, len(runs) + overflow, len(descriptors)))
        self._emit(descriptors)

    def _flush(self):
        if self.rows[1] is not None:
            self._score([self.rows[0], self.rows[1], None], self.newest)
        self.rows = [None, None]
        descriptors = self.merger.flush()
        self.history.append(("flush", None, 0, len(descriptors)))
        self._emit(descriptors)

    def _emit(self, descriptors):
        for index, descriptor in enumerate(descriptors):
            self.beats.append((index == len(descriptors) - 1, pack_descriptor(descriptor)))
