# ============================================================================
# conftest.py : import path and fixtures for the model tests
# ============================================================================

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import msix_model  # noqa: E402


@pytest.fixture
def model():
    return msix_model.MsixModel()
