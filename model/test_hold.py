#!/usr/bin/env python3
"""Check of the model's HOLD: set by a shadow write, cleared by firmware's swap."""

import sys

from txdpd_model import DESIGN_M, REG_COEF, REG_CTRL, REG_STATUS, REG_SWAP, STALE, Txdpd

HOLD = 1 << 6
READ_WORD = 0x02000000


def main():
    model = Txdpd(DESIGN_M)

    # CAPTURE and ESTIMATE ignored while HOLD is set
    model.write(REG_COEF + 2, 0x1234)
    model.idle(20)
    model.read(REG_STATUS)
    model.idle(20)
    model.write(REG_CTRL, 2)
    model.idle(20)
    model.write(REG_CTRL, 4)
    model.idle(20)
    model.read(REG_STATUS)
    model.idle(20)
    ignored = model.status == [(1, READ_WORD | HOLD), (1, READ_WORD | HOLD)]
    ignored = ignored and model.capture is None and not model.blocks

    # the swap clears HOLD, and the next CAPTURE acts
    model.write(REG_SWAP, 0)
    model.idle(20)
    model.read(REG_STATUS)
    model.idle(20)
    model.write(REG_CTRL, 2)
    acts = model.status[-1] == (1, READ_WORD) and model.capture == 0

    # a stale ESTIMATE without a shadow write still sets STALE
    stale = Txdpd(DESIGN_M)
    stale.write(REG_CTRL, 4)
    stale.idle(20)
    stale.read(REG_STATUS)
    stale.idle(20)
    flagged = stale.status == [(1, READ_WORD | STALE)]

    for name, passed in (('requests ignored while HOLD is set', ignored),
                         ('HOLD cleared by the swap, CAPTURE acts', acts),
                         ('STALE without HOLD', flagged)):
        print('%s %s' % ('pass' if passed else 'FAIL', name))
    return 0 if ignored and acts and flagged else 1


if __name__ == '__main__':
    sys.exit(main())
