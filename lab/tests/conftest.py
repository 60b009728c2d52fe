import pytest

from fake_board import make_board


@pytest.fixture
def board():
    return make_board()
