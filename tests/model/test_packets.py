# ======================================================================
# test_packets.py  Request and return packet fields
# ======================================================================

import dcu_model as m


def test_load_request_fields():
    request = m.LoadRequest(core=5, thread=3, epoch=1, install=True, way=2, word=1,
                            line=0xA_BCDE_F012)
    value = request.encode()
    assert value >> 128 == m.REQ_LOAD
    assert value >> 125 & 7 == 5
    assert value >> 122 & 7 == 3
    assert value >> 121 & 1 == 1
    assert value >> 120 & 1 == 1
    assert value >> 118 & 3 == 2
    assert value >> 117 & 1 == 1
    assert value >> 81 & (1 << 36) - 1 == 0xA_BCDE_F012
    assert value & (1 << 81) - 1 == 0
    assert m.decode_request(value) == request


def test_store_request_fields():
    request = m.StoreRequest(core=7, thread=6, epoch=0, entry=11, mask=0x0F,
                             dword=0x1F_FFFF_FFFF, data=0x0123_4567_89AB_CDEF)
    value = request.encode()
    assert value >> 128 == m.REQ_STORE
    assert value >> 117 & 0xF == 11
    assert value >> 109 & 0xFF == 0x0F
    assert value >> 72 & (1 << 37) - 1 == 0x1F_FFFF_FFFF
    assert value & (1 << 64) - 1 == 0x0123_4567_89AB_CDEF
    assert value >> 64 & 0xFF == 0
    assert m.decode_request(value) == request


def test_acknowledgment_fields():
    value = m.InvAck(0x5A).encode()
    assert value == 2 << 128 | 0x5A
    assert m.decode_request(value) == m.InvAck(0x5A)


def test_return_fields():
    data = bytes(range(16))
    fill = m.Fill(core=4, thread=2, epoch=1, data=data)
    value = fill.encode()
    assert value >> 143 == m.RTN_FILL
    assert value >> 140 & 7 == 4
    assert value >> 137 & 7 == 2
    assert value >> 136 & 1 == 1
    assert value & 0xFF == 0
    assert m.decode_return(value) == fill

    ack = m.StoreAck(core=1, thread=7, epoch=0, entry=9)
    assert ack.encode() >> 132 & 0xF == 9
    assert m.decode_return(ack.encode()) == ack


def test_invalidation_fields():
    inv = m.Invalidation(base=0x13, ident=0xC3, pairs={0: [None, 3, None, None],
                                                       7: [0, None, None, 2]})
    value = inv.encode()
    assert value >> 143 == m.RTN_INV
    assert value >> 104 & 0xFF == 0xC3
    assert value >> 96 & 0x1F == 0x13
    assert value >> 3 & 7 == 0b111
    assert value >> 84 & 7 == 0b100
    assert value >> 93 & 7 == 0b110
    assert m.decode_return(value) == inv


def test_address_fields():
    address = 0xAB_CDEF_1238
    assert m.word_of(address) == 1
    assert m.set_of(address) == 0x23
    assert m.tag_of(address) == 0xAB_CDEF_1238 >> 11
    assert m.line_of(address) == 0xAB_CDEF_123
    assert m.dword_of(address) == 0xAB_CDEF_1238 >> 3
