"""Otsu threshold"""


def otsu_threshold(hist, previous):
    counts = [int(value) for value in hist]
    if len(counts) != 256:
        raise ValueError(f"histogram has {len(counts)} bins, expected 256")
    if any(value < 0 for value in counts):
        raise ValueError("histogram has a negative bin")

    total = sum(counts)
    moment = sum(i * value for i, value in enumerate(counts))

    best = None
    best_d2 = 0
    best_w = 1
    w0 = 0
    m0 = 0
    for t in range(255):
        w0 += counts[t]
        m0 += t * counts[t]
        w1 = total - w0
        if w0 == 0 or w1 == 0:
            continue

        # compare D^2 / (w0 w1) by cross products, ties keep the smaller t
        d = moment * w0 - total * m0
        d2 = d * d
        w = w0 * w1
        if best is None or d2 * best_w > best_d2 * w:
            best, best_d2, best_w = t, d2, w

    return previous if best is None else best
