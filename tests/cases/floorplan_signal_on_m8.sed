# the first plain M4 segment of a signal net lifted to M8, which only the chip grid may use
0,/^\( *NEW \)M4\( ( [0-9]* [0-9]* ) ( [0-9*]* [0-9*]* )\)$/s//\1M8\2/
