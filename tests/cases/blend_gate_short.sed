s/assign busy = map_valid | (|valid);/assign busy = map_valid;/
