import sys

RECORD_PIXEL_RESET = 2
OUT_DONT_CARE = 2


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_sram_vectors.py MODEL.hex OUT.hex")
    with open(sys.argv[1]) as handle:
        words = [int(line, 16) for line in handle if line.strip()]

    stimulus_at, stimulus_count = words[1] >> 32, words[1] & 0xFFFFFFFF
    outputs_at, output_count = words[3] >> 32, words[3] & 0xFFFFFFFF

    resets = []
    for index in range(stimulus_count):
        word = words[stimulus_at + 3 * index]
        if word >> 60 == RECORD_PIXEL_RESET:
            resets.append(word & 0xFFFFFFFF)
    if len(resets) < 2 or resets[0] != 0:
        sys.exit("scan_sram_vectors.py: the run needs a pixel reset at cycle 0 and a second one after the shift")

    first = words[outputs_at]
    if output_count == 0 or first >> 60 != OUT_DONT_CARE or first & 0xFFFFFFFF != 0:
        sys.exit("scan_sram_vectors.py: the first output record is not the reset's don't-care at cycle 0")

    # The outputs are not judged from power-up until the second reset starts, because the shift
    # and its capture cycles drive whatever the chains hold onto them.
    span = resets[1]
    if span >= 1 << 16:
        sys.exit("scan_sram_vectors.py: the second pixel reset at cycle %d is beyond the 16-bit count" % span)
    words[outputs_at] = (first & ~(0xFFFF << 32)) | (span << 32)

    with open(sys.argv[2], "w") as handle:
        for word in words:
            handle.write("%016x\n" % word)
    print("outputs not judged in cycles 0 to %d, up to the pixel reset after the shift" % (span - 1))


if __name__ == "__main__":
    main()
