# ============================================================================
# __init__.py : Baudette-FLCS bit-exact reference model
# ============================================================================

from .correlator import Correlator, lag_delay_bins, lags_fired, window_load
from .intake import Entry, Intake, Record, lossless_entries, record, run_intake
from .photon import Histogram, PhotonPath, bin_sums, pipelined_counts
from .scenario import Chip, Update, histogram_at_bin
