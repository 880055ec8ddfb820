# -----------------------------------------------------------------------------
# image.py  Small PNG of a level with a colour key
# -----------------------------------------------------------------------------

import array
import json
import os

import pya

WIDTH      = 640
MARGIN     = 6
KEY_HEIGHT = 22
DIE        = pya.QColor("#1c1c1c")
OUTLINE    = pya.QColor("#8a8a8a")
TEXT       = pya.QColor("#e0e0e0")
BLACK      = pya.QColor("#000000")

with open(os.environ["FXT_BOXES"]) as boxes:
    level = json.load(boxes)

x_min, y_min, x_max, y_max = level["die"]
scale = (WIDTH - 2 * MARGIN) / (x_max - x_min)
plot_width = WIDTH - 2 * MARGIN
plot_height = round((y_max - y_min) * scale)


def pixels(x, y):
    return MARGIN + (x - x_min) * scale, MARGIN + (y_max - y) * scale


image = pya.QImage(WIDTH, plot_height + 2 * MARGIN + KEY_HEIGHT, pya.QImage.Format_RGB32)
image.fill(BLACK)

# =============================================================================
# Standard cells
# =============================================================================

# A cell is a pixel or less, so cell area is summed per pixel and class. The
# pixel shows the class with the most area, dimmed where it is sparsely filled.
areas = [entry for entry in level["classes"] if entry["shape"] == "area" and not entry["macro"]]
cover = [array.array("f", bytes(4 * plot_width * plot_height)) for _ in areas]
for weights, entry in zip(cover, areas):
    for left, bottom, right, top in entry["boxes"]:
        x0 = (left - x_min) * scale
        x1 = (right - x_min) * scale
        y0 = (y_max - top) * scale
        y1 = (y_max - bottom) * scale
        for row in range(int(y0), min(plot_height, int(y1) + 1)):
            part_y = min(y1, row + 1) - max(y0, row)
            for column in range(int(x0), min(plot_width, int(x1) + 1)):
                part_x = min(x1, column + 1) - max(x0, column)
                if part_x > 0 and part_y > 0:
                    weights[row * plot_width + column] += part_x * part_y

colours = [pya.QColor(entry["colour"]) for entry in areas]
for row in range(plot_height):
    for column in range(plot_width):
        offset = row * plot_width + column
        shares = [weights[offset] for weights in cover]
        total = sum(shares)
        if total <= 0.05:
            colour = DIE
        else:
            # Fill goes in quarters, which keeps the palette and the file small
            fill = min(1.0, round(total * 12) / 4)
            base = colours[shares.index(max(shares))]
            colour = pya.QColor(round(DIE.red + (base.red - DIE.red) * fill),
                                round(DIE.green + (base.green - DIE.green) * fill),
                                round(DIE.blue + (base.blue - DIE.blue) * fill))
        image.setPixel(MARGIN + column, MARGIN + row, colour.rgb)

painter = pya.QPainter(image)
painter.setPen(pya.QPen(OUTLINE))
painter.drawRect(pya.QRectF(MARGIN - 0.5, MARGIN - 0.5, plot_width, plot_height))

# =============================================================================
# Macros and markers
# =============================================================================


def marker(shape, x, y, size):
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    if shape == "square":
        painter.drawRect(pya.QRectF(x - size / 2, y - size / 2, size, size))
    else:
        half = size / 2 + 1
        painter.drawPolygon(pya.QPolygonF([pya.QPointF(x, y - half), pya.QPointF(x + half, y),
                                           pya.QPointF(x, y + half), pya.QPointF(x - half, y)]))
    painter.setRenderHint(pya.QPainter.Antialiasing, False)


for entry in level["classes"]:
    colour = pya.QColor(entry["colour"])
    painter.setBrush(pya.QBrush(colour))
    if entry["macro"]:
        bright = colour.red + colour.green + colour.blue > 480
        painter.setPen(pya.QPen(colour.darker(180) if bright else colour.lighter(160)))
        for left, bottom, right, top in entry["boxes"]:
            x0, y0 = pixels(left, top)
            x1, y1 = pixels(right, bottom)
            painter.drawRect(pya.QRectF(x0, y0, x1 - x0 - 1, y1 - y0 - 1))
    elif entry["shape"] != "area":
        painter.setPen(pya.QPen(BLACK))
        for left, bottom, right, top in entry["boxes"]:
            x, y = pixels((left + right) / 2, (bottom + top) / 2)
            marker(entry["shape"], x, y, 8)

# =============================================================================
# Key
# =============================================================================

# The font shrinks until the key fits on one line
swatch = 9
gap = 7
font = pya.QFont("DejaVu Sans Condensed")
for size in range(11, 7, -1):
    font.setPixelSize(size)
    metrics = pya.QFontMetrics(font)
    length = sum(swatch + 3 + metrics.horizontalAdvance(entry["name"]) + gap
                 for entry in level["classes"]) - gap
    if length <= plot_width:
        break

painter.setFont(font)
x = (WIDTH - length) / 2
y = MARGIN + plot_height + KEY_HEIGHT / 2 + 3
for entry in level["classes"]:
    colour = pya.QColor(entry["colour"])
    painter.setBrush(pya.QBrush(colour))
    if entry["shape"] == "area":
        painter.setPen(pya.QPen(colour))
        painter.drawRect(pya.QRectF(x, y - swatch / 2, swatch, swatch))
    else:
        painter.setPen(pya.QPen(BLACK))
        marker(entry["shape"], x + swatch / 2, y, swatch - 2)
    x += swatch + 3
    painter.setPen(pya.QPen(TEXT))
    painter.drawText(pya.QPointF(x, y + metrics.capHeight() / 2), entry["name"])
    x += metrics.horizontalAdvance(entry["name"]) + gap
painter.end()

image.save(os.environ["FXT_IMAGE"], "PNG")
