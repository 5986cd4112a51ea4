import math

import numpy as np

HB_CENTRE = 8192
HB_RANGE = range(7, 12)

# Half-band outer coefficients c1..cK, as tabulated in the specification
HB_COEFFICIENTS = {
    7: (5156, -1567, 778, -412, 208, -92, 30),
    8: (5170, -1606, 835, -476, 270, -143, 67, -24),
    9: (5179, -1633, 875, -525, 320, -190, 105, -52, 20),
    10: (5186, -1653, 905, -562, 361, -229, 140, -80, 41, -17),
    11: (5191, -1667, 928, -591, 393, -262, 171, -108, 63, -34, 15),
}


def quarter_table():
    return [int(math.floor(255 * math.sin(math.pi * (i + 0.5) / 512) + 0.5)) for i in range(256)]


def sine_table():
    quarter = quarter_table()
    table = []
    for k in range(1024):
        q = k >> 8
        i = k & 0xFF
        if q == 0:
            table.append(quarter[i])
        elif q == 1:
            table.append(quarter[255 - i])
        elif q == 2:
            table.append(-quarter[i])
        else:
            table.append(-quarter[255 - i])
    return np.array(table, dtype=np.int64)


SINE = sine_table()
COSINE = np.roll(SINE, -256)
