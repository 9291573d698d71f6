# ----------------------------------------------------------------
# trial_model.py  Reference model of the trial change
# ----------------------------------------------------------------

"""The released model of model/psr_model.py with the trial change.

The trial change alters two behaviours and nothing else:

* the ID register reads 0x0250_5352: its revision field, bits 31:24,
  is 2 instead of 1;
* bit 54 of a result beat, reserved and 0 in the release, is 1 when the
  beat's ambient field, bits 63:56, is 255.

Every other name is looked up in the released model, so this module can
stand in for it wherever the released model is used as a module.
"""

import dataclasses
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import psr_model as released  # noqa: E402

REVISION = 2
ID_CODE = 0x50_5352
ID_VALUE = (REVISION << 24) | ID_CODE

AMBIENT_SHIFT = 56
AMBIENT_FULL = 0xFF
FLAG_BIT = 54


def __getattr__(name):
    return getattr(released, name)


def flag_ambient(data):
    """A result word with bit 54 set when its ambient field is 255."""
    full = (data >> AMBIENT_SHIFT) & 0xFF == AMBIENT_FULL
    return data | (int(full) << FLAG_BIT)


def judge_pixel(*args, **kwargs):
    judgement = released.judge_pixel(*args, **kwargs)
    return dataclasses.replace(judgement, data=flag_ambient(judgement.data))


def run(*args, **kwargs):
    outcome = released.run(*args, **kwargs)
    outcome.results = [(sof, eof, flag_ambient(data)) for sof, eof, data in outcome.results]
    return outcome
