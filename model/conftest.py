"""Both levels of the block, for the model tests that depend on the lane count."""

import pytest

import trk_model as model

DESIGN_FILES = [model.DESIGN_FILE, model.ROOT / "designs" / "sulafat_trk4.json"]
LEVELS = [model.load_level(path) for path in DESIGN_FILES]


@pytest.fixture(scope="session", params=LEVELS, ids=[level.top for level in LEVELS])
def level(request):
    return request.param

