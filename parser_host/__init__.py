from .protocol import (BY_ADDRESS, BY_NAME, REGISTERS, Command, Response, StreamDecoder, TraceRecord,
                       address_of, name_of, stat_address)
from .device import Device, DeviceError
