# =============================================================================
# test_cases.py : committed bench cases against their generator
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases
import mcr_model as model

CASES_FOLDER = Path(__file__).resolve().parent / "cases"


def files_below(folder):
    return sorted(path.relative_to(folder) for path in folder.rglob("*") if path.is_file())


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_is_regenerated_exactly(name, tmp_path):
    gen_cases.CASES[name]().save(tmp_path)
    committed = CASES_FOLDER / name
    fresh = tmp_path / name
    assert files_below(committed) == files_below(fresh)
    for path in files_below(fresh):
        assert (committed / path).read_bytes() == (fresh / path).read_bytes(), str(path)


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_agrees_with_model(name):
    passed, summary = model.check_case(CASES_FOLDER / name)
    assert passed, summary
