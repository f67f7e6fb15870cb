// Taps per arm of the butterfly, set from the first synthesis
localparam integer TAPS = 3;
localparam integer CENTER = (TAPS - 1) / 2;
