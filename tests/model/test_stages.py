# Table stages from the RTL package

import pytest

from conftest import model


def package(tmp_path, text):
    path = tmp_path / "rtt_pkg.sv"
    path.write_text(f"package rtt_pkg;\n{text}\nendpackage\n")
    return path


def test_model_follows_the_package():
    assert model.STAGES == model.package_stages() == 5
    assert len(model.STAGE_SEED) >= model.STAGES
    assert (model.ID_VALUE >> 8) & 0xFF == 5


def test_every_accepted_size_is_read(tmp_path):
    for stages in range(1, 6):
        path = package(tmp_path, f"  parameter int STAGES = {stages};")
        assert model.package_stages(path) == stages


def test_commented_line_is_ignored(tmp_path):
    path = package(tmp_path, "  // parameter int STAGES = 2;\n  parameter int STAGES = 3;")
    assert model.package_stages(path) == 3


@pytest.mark.parametrize("text", [
    "  parameter int LANES = 4;",
    "  // parameter int STAGES = 4;",
    "  parameter int STAGES = 0;",
    "  parameter int STAGES = 6;",
    "  parameter int STAGES = 4;\n  parameter int STAGES = 5;",
])
def test_bad_package_is_refused(tmp_path, text):
    with pytest.raises(RuntimeError):
        model.package_stages(package(tmp_path, text))


def test_missing_package_is_refused(tmp_path):
    with pytest.raises(RuntimeError):
        model.package_stages(tmp_path / "absent.sv")
