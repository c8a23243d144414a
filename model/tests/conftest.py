# Model test setup

import os
import sys

# Let the tests import the specification helpers. The model itself comes
# from PYTHONPATH, so a copy of it can be tested in place of the original.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
