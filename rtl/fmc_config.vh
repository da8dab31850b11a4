localparam integer CHANNELS = 32;
