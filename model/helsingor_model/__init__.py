# ============================================================================
# __init__.py: Helsingor-BTD reference model of the message path
# ============================================================================

from .crc import crc16, with_crc
from .framing import Framer, COMMIT, DISCARD, LOCK, NONE
from .dedup import Dedup
from .log import Log
from .timebase import (arrival_time, is_stale, egress_corrected, offset_sample,
                       restamped_payload, residence_cycles)
from .link_delay import LinkDelay, round_trip
from .grandmaster import GrandmasterTable, announce_fields
from .servo import Servo, NOMINAL_INCREMENT
from .pps import pps_edges
