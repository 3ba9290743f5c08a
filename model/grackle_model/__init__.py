"""Bit-exact reference model of Grackle-IER.

Put model/ on the Python path and call chain.simulate():

    from grackle_model.chain import simulate, ChannelConfig
    results = simulate([samples0, samples1], map_entries, [ChannelConfig(), ChannelConfig()])

The lower modules (arith, fft, filter, notch, dfe) can be used alone to
check one unit.
"""
