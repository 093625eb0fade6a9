import sys

import klayout.lay as lay

# halve a layout picture by averaging 2x2 blocks, which keeps single cells visible as grey
source = lay.PixelBuffer.read_png(sys.argv[1])
width = source.width() // 2
height = source.height() // 2
target = lay.PixelBuffer(width, height)
for y in range(height):
    for x in range(width):
        sums = [0, 0, 0, 0]
        for dy in (0, 1):
            for dx in (0, 1):
                pixel = source.pixel(2 * x + dx, 2 * y + dy)
                for channel in range(4):
                    sums[channel] += (pixel >> (8 * channel)) & 0xFF
        value = 0
        for channel in range(4):
            value |= (sums[channel] // 4) << (8 * channel)
        target.set_pixel(x, y, value)
target.write_png(sys.argv[2])
