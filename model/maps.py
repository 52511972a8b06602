# ----------------------------------------------------------------------------
# maps.py
# Variable-node maps of the decoder
# ----------------------------------------------------------------------------

from .rounds import build_map, channel_weight


def _clamp(value):
    return max(-3, min(3, value))


def _zero_sign(channel):
    return bool(channel & 2)


def plain(channel, extrinsic):
    value = _clamp(extrinsic + channel_weight(channel))
    return value, _zero_sign(channel)


def halved(channel, extrinsic):
    total = extrinsic + channel_weight(channel)
    magnitude = min(3, (abs(total) + 1) // 2)
    value = -magnitude if total < 0 else magnitude
    return value, total < 0 if total else _zero_sign(channel)


def channel_heavy(channel, extrinsic):
    value = _clamp(extrinsic + 2 * channel_weight(channel))
    return value, _zero_sign(channel)


def never_zero(channel, extrinsic):
    # a zero message would erase every other message of its check, so the
    # read's sign is sent with magnitude 1 instead
    total = extrinsic + channel_weight(channel)
    if total == 0:
        return (-1 if channel & 2 else 1), False
    return _clamp(total), False


MAPS = {
    "plain": build_map(plain),
    "halved": build_map(halved),
    "channel_heavy": build_map(channel_heavy),
    "never_zero": build_map(never_zero),
}
