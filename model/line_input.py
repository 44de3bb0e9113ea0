# ==========================================================================
# line_input.py   Camera framing, flat-field correction and stitching
# ==========================================================================

CAMERAS         = 4
BEATS_PER_LINE  = 512
PIXELS_PER_BEAT = 4
CAMERA_PIXELS   = BEATS_PER_LINE * PIXELS_PER_BEAT
MAX_LINE_LENGTH = 8000
BLEND_PIXELS    = 8
FFC_WORDS       = CAMERA_PIXELS // 8


# --------------------------------------------------------------------------
# Camera receiver
# --------------------------------------------------------------------------

class CameraReceiver:

    def __init__(self):
        self.in_line = False
        self.pixels = []
        self.lines = []

    def beat(self, data, sol, eol):
        if sol and self.in_line:
            self._finish(error=True)
        if sol:
            self.in_line = True
            self.pixels = []
        if not self.in_line:
            return

        self.pixels.extend((data >> (8 * j)) & 0xFF for j in range(PIXELS_PER_BEAT))
        if len(self.pixels) == CAMERA_PIXELS:
            self._finish(error=not eol)
        elif eol:
            self._finish(error=True)

    def _finish(self, error):
        self.pixels.extend([0] * (CAMERA_PIXELS - len(self.pixels)))
        self.lines.append((self.pixels, error))
        self.in_line = False
        self.pixels = []


def camera_beats(pixels, last_beat=BEATS_PER_LINE - 1):
    beats = []
    for index in range(last_beat + 1):
        data = 0
        for j in range(PIXELS_PER_BEAT):
            data |= pixels[PIXELS_PER_BEAT * index + j] << (8 * j)
        beats.append((data, index == 0, index == last_beat))
    return beats


# --------------------------------------------------------------------------
# Flat-field correction
# --------------------------------------------------------------------------

def correct_pixel(raw, offset, gain):
    value = ((raw - offset) * gain + 64) >> 7
    return min(max(value, 0), 255)


def ffc_lane(word, lane):
    field = (word >> (16 * lane)) & 0xFFFF
    return field & 0xFF, field >> 8


def correct_camera(pixels, table):
    corrected = []
    for p, raw in enumerate(pixels):
        word = table[p // 8]
        if word is None:
            raise ValueError(f"flat-field word {p // 8} used before it was written")
        offset, gain = ffc_lane(word, p % 8)
        corrected.append(correct_pixel(raw, offset, gain))
    return corrected


# --------------------------------------------------------------------------
# Crop and blend
# --------------------------------------------------------------------------

def overlap_in_use(seam):
    return max(8, seam & 0xFE)


def line_length(overlaps):
    return min(MAX_LINE_LENGTH, CAMERAS * CAMERA_PIXELS - sum(overlaps))


def segment_end(overlaps, camera):
    if camera == CAMERAS - 1:
        return CAMERA_PIXELS
    overlap = overlaps[camera]
    return CAMERA_PIXELS - overlap + (overlap - 8) // 2


def blend_pixel(left, right, j):
    return (left * (15 - 2 * j) + right * (2 * j + 1) + 8) >> 4


def stitch(corrected, overlaps):
    line = list(corrected[0][:segment_end(overlaps, 0)])

    for seam in range(CAMERAS - 1):
        left = corrected[seam]
        right = corrected[seam + 1]
        overlap = overlaps[seam]
        half = (overlap - 8) // 2
        for j in range(BLEND_PIXELS):
            line.append(blend_pixel(left[CAMERA_PIXELS - overlap + half + j], right[half + j], j))
        line.extend(right[half + BLEND_PIXELS:segment_end(overlaps, seam + 1)])

    return line[:line_length(overlaps)]


def stitch_sources(overlaps):
    sources = [[(0, p)] for p in range(segment_end(overlaps, 0))]

    for seam in range(CAMERAS - 1):
        overlap = overlaps[seam]
        half = (overlap - 8) // 2
        for j in range(BLEND_PIXELS):
            sources.append([(seam, CAMERA_PIXELS - overlap + half + j), (seam + 1, half + j)])
        for p in range(half + BLEND_PIXELS, segment_end(overlaps, seam + 1)):
            sources.append([(seam + 1, p)])

    return sources[:line_length(overlaps)]
