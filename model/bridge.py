from top import TOP_DROP_COUNT, TOP_STATUS

OKAY = 0
SLVERR = 2

TOP_EFFECT = 1
CHANNEL_EFFECT = 3
WINDOW_EFFECT = 1
CHANNEL_READ_STROBE = 1


def classify(address):
    address &= 0xFFFC
    if address < 0x8000:
        return ("window", address >> 3, (address >> 2) & 1)
    if address <= 0x801F:
        return ("top", address - 0x8000)
    if 0x8100 <= address <= 0x81FF:
        offset = address - 0x8100
        return ("channel", offset >> 6, (offset >> 2) & 0xF)
    return ("none",)


def operations(writes, reads):
    """Model operations for AXI accesses accepted at the given cfg_clk edges."""
    result = []
    for edge, address, data, strobe, _ in writes:
        target = classify(address)
        if target[0] == "window":
            result.append(("window_write", edge + WINDOW_EFFECT, target[1], target[2], data, strobe))
        elif strobe != 0xF:
            continue
        elif target[0] == "top":
            result.append(("top_write", edge + TOP_EFFECT, target[1], data))
        elif target[0] == "channel":
            result.append(("channel_write", edge + CHANNEL_EFFECT, target[1], target[2], data))
    for edge, address, _, _ in reads:
        target = classify(address)
        if target[0] == "window":
            result.append(("window_read", edge + WINDOW_EFFECT, target[1], target[2]))
    return result


def write_response(model, write):
    edge, address, _, strobe, _ = write
    target = classify(address)
    if target[0] == "window":
        ok, _ = model.window_results[(edge + WINDOW_EFFECT, target[1], target[2])]
        return OKAY if ok else SLVERR
    if target[0] == "none" or strobe != 0xF:
        return SLVERR
    return OKAY


def read_expectation(model, read):
    """Give (response, set of data values, or None when the data are not checked)."""
    edge, address, _, _ = read
    target = classify(address)
    if target[0] == "window":
        ok, value = model.window_results[(edge + WINDOW_EFFECT, target[1], target[2])]
        if not ok:
            return SLVERR, None
        return OKAY, None if value is None else {value}
    if target[0] == "top":
        if target[1] in (TOP_STATUS, TOP_DROP_COUNT):
            return OKAY, model.top_read(edge, target[1], -1, 0)
        return OKAY, model.top_read(edge, target[1], 0, 1)
    if target[0] == "channel":
        return OKAY, model.channels[target[1]].read(edge + CHANNEL_READ_STROBE, target[2])
    return SLVERR, None
