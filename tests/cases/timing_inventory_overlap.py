# ----------------------------------------------------------------------------
# timing_inventory_overlap.py
# Inventory with a family rule that overlaps another
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import timing_inventory

# Every assembler register cleared by the core reset, which the core reset
# recovery family already holds
timing_inventory.FAMILIES.append(("Assembler resets", r"^u_core_reset\.", r"^u_assembler\."))

sys.exit(timing_inventory.main())
